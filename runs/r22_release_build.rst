==========================================
r22: release build from an empty folder
==========================================

The release build ran ``make signoff`` in a fresh clone with an empty build
folder, 8 threads for the lane and the top, 4 for the pivot partition. It
started at ``5dba3ce`` (03:44 UTC) and ran again in the same folder at
``af2cd49`` once the top's route stage had been stopped (see below). Each stage
is stamped with the content of its inputs, so the second run redid only the
top from its clock tree, the ceded revision and the sign-off items. The later
commits change ``signoff/pending``, the ceded revision's strip script and
documents only.

Changes since r21:

- The lane's pivot beat registers take their entry and last flag in every
  cycle, without the clock gate that ``pivot_valid`` enabled. Every use of
  them is qualified by ``pivot_port_valid``. The gate's latch took the port
  straight to its enable about 100 ps ahead of the port registers that the
  port budget counts from (-2.5 ps at SS in r21).
- The top's floorplan carries the grid change of r19 (M6 bridges across the
  channels), its placement the blockages over the partitions.
- Every clock net of the top, the spine's included, takes the default rule
  ahead of global routing (see the first section).

Top on the r21 partitions, stopped
----------------------------------

Before the release build, the top was taken from its clock tree through
routing on the r21 partitions, with the spine's 23 nets kept at double width
and spacing through global routing for the first time (r18 had cleared the
rule there by mistake). Global routing dropped the rule on the five spine nets
that reach a partition's clock pin, one net per ten iterations (GRT-0273),
and ended without overflow after 607 s. Detailed routing then stalled::

    iteration   0      1     2    3   4   5   6   7   8 ... 25
    violations  24834  3547  2591 138 63  57  50  47  47 ... 59

All 59 markers of iteration 25 were on spine nets: 54 rect-only on M4 and M5 at
the wide wires' vias, and 5 spacing at the partitions' clock pins::

    violation type: Metal Spacing
        srcs: inst:u_lane3 net:clock_spine_net_14457
        bbox = (447.4440, 41.9400) - (447.4920, 42.0000) on Layer M5

The run was stopped. The rule is now cleared ahead of global routing on every
clock net, as in r18, whose spine routed clean and met the clock limits over
all levels. The release build's first top route had started with the rule
kept, and was stopped with it.

Partitions
----------

Both partitions were built once, from the empty folder (4,565 s for both to
their final views). The pivot partition's RTL is r21's, and its figures are
r21's to the digit.

The lane's route stage needed two ECO rounds::

    eco round 1: worst setup 8.7 ps, worst hold 8.6 ps, 6 slew violations, extracted
    eco round 2: worst setup 12.8 ps, worst hold 8.6 ps, 0 slew violations, extracted

Its sign-off run in the first ``make signoff`` failed only on the pending row
of r21's setup miss, which no longer failed::

    fail pending/setup/func/SS: nothing fails under the pending row lane:slack:setup/func/SS: remove the row

With the row removed, the second ``make signoff`` gave SIGNOFF PASS for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r21
     - Lane r22
     - Pivot r22
   * - Verdict
     - FAIL (setup)
     - PASS, 28 checks
     - PASS, 28 checks
   * - Setup at SS
     - -2.5 ps
     - +10.5 ps
     - +71.4 ps
   * - Hold at FF
     - +7.3 ps
     - +8.6 ps
     - +6.3 ps
   * - Cells at synthesis
     - 28,405
     - 28,404
     - 12,265
   * - Power
     - 33.5 mW
     - 33.5 mW
     - 19.5 mW
   * - IR drop (own grid)
     - 0.60%
     - 0.60%
     - 0.38%
   * - Clock latency at SS, skew
     - 225.1 ps
     - 224.2 ps, 34.7 ps
     - 178.9 ps, 27.0 ps
   * - Utilization at placement, SLVT at final
     - 52.5%, 24.2%
     - 52.5%, 24.1%
     - 52.3%, 2.6%

The pivot beat's setup path is gone from the lane's worst paths. The lane's
worst setup is now on ``rst_n`` and the other port paths into registers.

Top
---

Global routing on the new lane's views ended without overflow (M4 at 29.4%,
M6 at 23.4%). Detailed routing reached 0 violations in eight iterations. The
route's ECO rounds on the extracted routes::

    eco round 1: worst setup -8.4 ps, worst hold -10.1 ps, 9 slew violations, extracted
    eco round 1: 7 clock pads on the extracted routes
    slew: net12112 split, 1 of 1 loads behind eco_split_1 at 411.722 41.0125
    eco round 1: 3 wire-limited nets split
    eco round 2: worst setup 12.5 ps, worst hold 5.8 ps, 0 slew violations, extracted

The repeater halfway on a single-load net behind the largest buffer took the
last lane input pins under their 150 ps limit, where r18 left 4. The sign-off
run::

    SIGNOFF PASS row_update_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  ir           2 of 2 items passed, 984 s
            note: nothing fails under the pending row row_update_engine:ir in signoff 1.6d: remove the row if its fault is mended

The sign-off command's IR check still puts each partition's power on one node
of its abstract, and with the bridges it now reads 1.69% (VDD) and 1.61% (VSS)
against 2%, so its ``tool:`` row was removed. The own IR check, with each
partition's power spread over its own M6 pins, passes as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r22
   * - Setup at SS (signoff)
     - +33.4 ps
     - +15.7 ps
   * - Hold at FF (signoff)
     - +8.2 ps
     - +4.8 ps
   * - Lane input pins over 150 ps
     - 4
     - 0
   * - IR, sign-off command
     - 4.95%
     - 1.69% (VDD), 1.61% (VSS)
   * - IR, ``scripts/ir``, top grid
     - 4.95% (VDD), 3.71% (VSS)
     - 1.29% (VDD), 1.39% (VSS)
   * - IR, ``scripts/ir``, worst with a partition's own drop
     - 5.40%
     - 1.94% (VSS at u_lane0)
   * - Flat timing, setup at SS and hold at FF
     - +31.6 ps, +7.2 ps
     - +20.6 ps, +5.8 ps
   * - ``clk`` insertion at SS, ``axi_clk``
     - 592.2 ps, 554.7 ps
     - 592.5 ps, 571.4 ps
   * - Skew over all levels, worst corner
     - 67.6 ps
     - 67.9 ps (FF), 59.3 ps (SS)
   * - Power
     - 170.3 mW
     - 171.6 mW
   * - Band utilization at placement, SLVT at final
     - 35.7%, 11.1%
     - 35.6%, 11.9%
   * - Routing, DRC, LVS
     - clean
     - clean

The top's setup margin is smaller than r18's. The tree was balanced 14 ps
later (target 526.6 ps at slow, r18 512.5 ps), and the last lane's clock pin
arrives within 3 ps of it. ``clk`` insertion over all levels is 592.5 ps
against 600 ps, so 7.5 ps remain.

Own checks of the base
----------------------

Every own check of ``make signoff`` passes on the base: RTL list, four-state
reset, forwarding loop (9 registers), ``holds``, floorplan and target checks of
each level at placement and final, scan shift at each level, flat timing,
clocks over all levels and IR over the levels::

    IR VSS  u_lane0     33.51   9120   1.385     (9.37, 124.59)  0.560   1.944   3.0  PASS
    IR PASS row_update_engine: 12 rows, 0 over the limit
    CLOCKS func   slow     clk       31552 registers  insertion  592.5 ps (limit 600.0)  earliest  533.2 ps  skew  59.3 ps
    FLAT func   slow  setup WNS      20.6 ps  TNS         0.0 ps  0 failing

Ceded revision
--------------

The first strip edit on this base stopped in the detailed router's pin
access::

    [ERROR DRT-1231] Pin u_dispatch.issue_tag\[1\]$_DFFE_PP_/SE does not have access point

The register stands at x = 154.4 um, far from the edit. The router routes every
net again from its guides in any case, so the strip now clears the base's
wires ahead of it (``c642970``), and the edit was run again::

    eco_strip: 34 pins moved -21.2 um onto the east edge
    eco_strip: 9 cells moved, 46 nets routed near or beyond the new edge, 46 nets routed again
    eco_strip: 55101 nets cleared of the base's wires
    eco_strip: worst setup 16.8 ps, worst hold 5.5 ps, 3 slew violations, extracted

Detailed routing reached 0 violations. The edit repairs only setup and hold, so
the 3 pins over their slew limit on the new routes stay, and a pending row
lists them. The sign-off run::

    OPEN  electrical   7 of 13 items passed, 205 s
            fail slew/func/SS: 3 pins over; worst u_lane3/load_slot[0] 0.1688 ns (at most 0.15), u_lane0/pivot_entry[5] 0.1567 ns (at most 0.15)

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (r18's base)
     - r22
   * - Setup at SS (signoff)
     - +33.4 ps
     - +17.5 ps
   * - Hold at FF (signoff)
     - +8.2 ps
     - +4.7 ps
   * - Lane input pins over 150 ps
     - 4 (the base's)
     - 3 (its own routes)
   * - IR, sign-off command
     - 4.95%
     - 1.69% (VDD), 1.61% (VSS)
   * - Flat timing, setup at SS, hold at SS and FF
     - +30.9 ps, +7.2 ps (FF)
     - +22.9 ps, -1.1 ps (2 endpoints), +6.8 ps
   * - ``clk`` insertion at SS, skew at worst
     - 592.2 ps, 67.6 ps
     - 591.8 ps, 61.3 ps
   * - IR, ``scripts/ir``, top grid and worst sum
     - 4.95%, 5.40%
     - 1.28% (VDD), 1.32% (VSS), 1.94%
   * - Pins, empty strip, partitions, targets, scan shift
     - pass
     - pass

The sign-off run::

    SIGNOFF OPEN row_update_engine_ceded (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults

Flat timing over all levels fails on hold at SS, on a lane's fill output into
the top's fill register, which its views read with +4.7 ps at FF::

    FLAT func   slow  hold  WNS      -1.1 ps  TNS        -1.1 ps  2 failing
    u_lane2/u_fill_insert.out_entry[24]$_DFF_P_/CLK ... g_lane_register[2].entry[24]$_DFF_P_/D

Both misses come from the new routes, which the edit repairs only where its
own timing on the views reads a setup or hold miss. They are listed in
``signoff/pending``. A repair round for slew and for a hold margin in the
edit is the next step, and the ceded revision is not signed off.

Not run or open
---------------

- ``signoff run --release``: lane, pivot partition and top SIGNOFF PASS, each
  in a folder of its own. The ceded revision's run gives SIGNOFF FAIL, on the
  electrical check alone (the 3 slew pins, 30 checks passed).
- ``make handoff`` wrote the views of the lane, the pivot partition, the top
  and the ceded revision from this build.
- The merge rate under the specification's condition and the three bound
  pivots over the forwarding limit are unchanged (RTL figures of r21).
- This was not one uninterrupted ``make signoff``: the top's route and the
  ceded items were run again after the fixes above, in the same folder.
