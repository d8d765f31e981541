=====================================================
r23: release build from an empty folder, ceded repair
=====================================================

We ran ``make signoff`` once, uninterrupted, in a fresh clone of ``c71f211``
with an empty build folder (11:50 UTC start), 8 threads for the lane and the
top and 4 for the pivot partition. Beside it, the ceded revision's strip edit
was tried on a copy of r22's build, whose databases the release build then
reproduced bit for bit.

Changes since r22:

- The strip edit follows its detailed route with repair rounds, as the base's
  route stage does, when the new routes leave a pin over its slew limit, a
  setup miss or hold under the base's margin ``ECO_HOLD_MARGIN`` (``c71f211``).
  The clock tree's cells and sinks are locked through the rounds'
  legalisation. Up to two rounds run (``6841eea``).
- The revision's ``[frozen]`` table keeps ``logic`` and no longer
  ``netlist``, since the rounds add buffers and resize top cells.

Base
----

The partitions took 5,247 s to their final views (r22 4,565 s, on a machine
busy with the strip trials) and the top 8,718 s. Every database of the three
levels equals r22's. The final ``.odb`` files, the final netlists and the
partitions' LEF and Liberty views that were compared have the same SHA-256,
and the three GDS files differ only in the date fields of their library and
structure headers (compared record by record)::

    top final.odb r23 d5d51f6989d4eb3b7d0205ec6e3307d2d8d4ad1b8c59c6370c74ab7d34fbbf67
    top final.odb r22 d5d51f6989d4eb3b7d0205ec6e3307d2d8d4ad1b8c59c6370c74ab7d34fbbf67

So every figure of the base is r22's, to the digit:

.. list-table::
   :header-rows: 1

   * - Item of ``make signoff``
     - Result
   * - ``signoff_lane``
     - SIGNOFF PASS, 28 checks, +10.5 ps / +8.6 ps (914 s)
   * - ``signoff_pivot``
     - SIGNOFF PASS, 28 checks, +71.4 ps / +6.3 ps (1,222 s)
   * - ``signoff_row_update_engine``
     - SIGNOFF PASS, 30 checks, +15.7 ps / +4.8 ps (6,140 s)
   * - RTL list, four-state reset, forwarding loop, ``holds``, targets at
       placement and final, scan shift of each level
     - PASS
   * - ``flat_timing``, ``clock_tree``, ``ir_drop``
     - PASS: flat +20.6 ps at SS and +5.8 ps of hold at FF, ``clk`` 592.5 ps
       and 59.3 ps of skew at SS, IR 12 rows within their limits

Ceded revision, first trial
---------------------------

The edit of ``c71f211`` on r22's top read the same routes as in r22 and ran
one repair round::

    eco_strip: worst setup 16.8 ps, worst hold 5.5 ps, 3 slew violations, extracted
    slew: net12566 split, 1 of 1 loads behind eco_split_1 at 389.351 41.2825
    eco round 1: 3 wire-limited nets split
    [INFO RSZ-0032] Inserted 207 hold buffers.
    eco round 1: 1082 nets routed again
    eco round 2: worst setup 15.8 ps, worst hold -2.1 ps, 0 slew violations, extracted

The slew pins were gone, but hold had fallen to -2.1 ps at FF on the inputs
of ``row_rdata_data[208]``. The round had not touched that port's net or its
input buffer (still a BUFx2 at the same place), yet its detailed route gave
the net a different path::

    before the round   26.18 fF   row_rdata_data[208] (in) 41.99 ps   slack  12.93 ps
    after the round    18.81 fF   row_rdata_data[208] (in) 30.82 ps   slack  -2.12 ps

A round's detailed route also routes again nets near those it changed, and
their timing is read only by the next extraction. The base's route stage runs
up to two rounds, and the edit now does the same. The release
build's own ceded build ran this first form of the edit, so it was stopped 18
seconds in. Its sign-off run then had no layout to judge and was stopped too,
after 510 s. The summary of that ``make signoff``::

    FAIL build_ceded (18 s) build/own/signoff/build_ceded.log
    FAIL (no verdict) signoff_row_update_engine_ceded (510 s) build/own/signoff/signoff_row_update_engine_ceded.log
    PASS signoff_row_update_engine (6140 s) build/own/signoff/signoff_row_update_engine.log
    22 passed, 10 failed, 0 open

The 10 failed items are the ceded revision's, and every item of the base
passes.

Ceded revision, second trial
----------------------------

The edit of ``6841eea`` ran on the same copy of r22's build (``make eco-final
ECO_BASE_STAGE=``), whose top database is the release build's::

    eco round 2: worst setup 15.8 ps, worst hold -2.1 ps, 0 slew violations, extracted
    [INFO RSZ-0032] Inserted 45 hold buffers.
    eco round 2: 343 nets routed again
    eco round 3: worst setup 16.6 ps, worst hold 8.5 ps, 0 slew violations, extracted
    eco round 3: nothing left to repair

Each detailed route ended with 0 violations. The sign-off run::

    SIGNOFF PASS row_update_engine_ceded: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Verdict
     - OPEN (slew)
     - PASS, 31 checks
   * - Setup at SS (signoff)
     - +17.5 ps
     - +16.9 ps
   * - Hold at FF (signoff)
     - +4.7 ps
     - +8.5 ps
   * - Lane input pins over 150 ps
     - 3
     - 0 (worst 149.9 ps, ``u_lane3/load_data[38]``)
   * - Frozen: cells added, resized, moved
     - not judged (no repair)
     - 255, 0, 535
   * - IR, sign-off command
     - 1.69% (VDD), 1.61% (VSS)
     - 1.69% (VDD), 1.61% (VSS)
   * - Power
     - 171.6 mW
     - 171.6 mW
   * - Flat timing: setup at SS, hold at SS and FF
     - +22.9 ps, -1.1 ps, +6.8 ps
     - +22.5 ps, 0.0 ps, +8.5 ps
   * - ``clk`` insertion at SS, skew at worst
     - 591.8 ps, 61.3 ps
     - 590.5 ps, 63.3 ps (FF)
   * - IR, ``scripts/ir``, top grid and worst sum
     - 1.28%, 1.32%, 1.94%
     - 1.28% (VDD), 1.32% (VSS), 1.94%
   * - Pins, empty strip, partitions, targets, scan shift
     - pass
     - pass

Flat hold at SS passes with no margin. Its worst path is r22's miss, a lane's
fill output into the top's fill register::

    0.0 Startpoint: u_lane2/u_fill_insert.out_entry[24]$_DFF_P_ | Endpoint: g_lane_register[2].entry[24]$_DFF_P_
    1.2 Startpoint: u_lane2/u_fill_insert.out_entry[22]$_DFF_P_ | Endpoint: g_lane_register[2].entry[22]$_DFF_P_

The rounds repair hold through the lanes' views, with which the top's own run
reads at least 11.9 ps of hold on every path at SS. Flat timing reads this one
at 0.0 ps. The base reads the
same path with +6.1 ps flat. An extra hold margin at the top's registers that
capture a partition's outputs, like the one at the partitions' clock pins,
would give this path room, and has not been built.

Release runs and hand-off
-------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release``
   * - ``lane``
     - SIGNOFF PASS, 28 checks (release build)
   * - ``pivot``
     - SIGNOFF PASS, 28 checks (release build)
   * - ``row_update_engine``
     - SIGNOFF PASS, 30 checks (release build)
   * - ``row_update_engine_ceded``
     - SIGNOFF PASS, 31 checks (build of ``6841eea``)

``make handoff`` wrote the lane, pivot partition and top folders from the
release build, and the ceded folder from the build of ``6841eea``.

Not run or open
---------------

- The release build's ``make signoff`` fails on its ceded items, whose build
  ran the first form of the edit and was stopped. No single ``make signoff``
  has yet built and signed off both outlines. The ceded figures above come
  from the edit of ``6841eea`` on r22's build, which equals the release
  build's base.
- The machine ran both trials and the release build's items side by side,
  with a load of up to 45 on 15 cores, so the times above are not those of an
  idle machine. The ceded revision's clock check first ran into its
  2,400 s limit on 4 of its 6 sessions under that load (``CLOCKS FAIL``, 4
  faults), and passed when it ran again with the load at about 26.
- The ceded revision's own checks ran by their commands from the sign-off
  makefile, in the trial's folder, not as items of ``make signoff``. The first
  scan shift failed in compilation, because the way it was started passed a
  make rule into the simulator's own make, and it passed when started alone.
- The ceded revision's worst lane input pin is at 149.9 ps against its
  150 ps limit, and its flat hold at SS at 0.0 ps, both without margin.
- The three bound pivots over the forwarding limit stay (design review H3).
