================================================================
r16: the ceded-strip revision as an ECO, through global routing
================================================================

The ceded revision is built by ``make eco`` from the base's databases. Its
floorplan (``eco/floorplan.tcl``) reads the base's floorplan database, puts the
five partitions where the base's final database has them, sets the die to
508.8 x 176 um, builds rows, tracks, taps and the power grid again on the new
core and moves the trace pins onto the new east edge. Placement, clock tree,
routing and the final stage then run the base's own settings and hooks in
``build/row_update_engine_ceded``, with the variant ``ceded``.

This run is a trial of the scripts, not the revision's closure. It ran the
ECO scripts of ``a9bba12`` (later commits change only their comments) on the
base flow of ``7786fcd``, so the figures below are of the base flow before its
new M7 grid and clock-tree scripts. The run used copies of the r14 reference
builds of ``lane``, ``pivot`` and the top (r14's final databases and GDS, and
r14's floorplan database of the top, built at ``05c5ba3``), with
``ECO_BASE_STAGE=`` so that the base was taken as it stood, and on 4 threads in
place of the pinned 8 (``NUM_CORES_row_update_engine_ceded=4``). Results depend
on the thread count, so a run on the closed base will differ in detail.

Floorplan
---------

``make eco-floorplan`` took 3 seconds::

    eco_floorplan: u_lane0 at 8.016 42.0 R0
    eco_floorplan: u_lane1 at 121.008 42.0 R0
    eco_floorplan: u_lane2 at 282.0 42.0 MY
    eco_floorplan: u_lane3 at 394.992 42.0 MY
    eco_floorplan: u_pivot at 234.0 42.0 R0
    eco_floorplan: 34 pins moved -21.2 um onto the east edge
    eco_floorplan: die 508.800 x 176.000 um, core 1.08 1.08 507.708 174.69, 147 rows of 1379154 sites, 1784 taps, 60168 supply shapes

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r14 floorplan)
     - ceded
   * - die
     - 530 x 176 um
     - 508.8 x 176 um
   * - rows
     - 147, x = 1.080 to 508.788 um
     - 147, x = 1.080 to 507.708 um
   * - taps and end caps
     - 1,784
     - 1,784
   * - M7 straps (VDD, VSS)
     - 50, 51, the last at x = 522.1 um
     - 48, 49, the last at x = 500.5 um
   * - supply shapes east of x = 508.8 um
     - 243
     - 0

The straps keep the base's offset and pitch from the same core origin, and the
first strap of each rail lies at the same x in both, so every strap west of
the new edge is where the base has it and the base's IR sources stay on
straps. ``scripts/power/sources.py --width 508.8`` prints the base's list
unchanged (154 VDD points, compared with ``cmp``).

After this run the base's M7 straps moved to a pitch of 4.32 um (the record
of the top's grid, ``runs/r15_top_grid.rst``), and the revision's sign-off
configuration took the base's new sources. ``eco-floorplan`` ran again with
that grid at ``bb6be77``: 117 M7 straps per rail, 64,074 supply shapes, none
east of x = 508.8 um, and all 396 VDD and 396 VSS sources of the
configuration on an M7 strap of their rail. Placement and the later stages
were not run again on it.

Placement
---------

``make eco-place`` ran global placement, scan stitching and placed timing with
the base's settings.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r14, 8 threads)
     - ceded (4 threads)
   * - global placement iterations (GPL-1001)
     - 5,021
     - 5,447
   * - routability final weighted congestion (GPL-1005)
     - 1.6109
     - 1.6050
   * - placed cell area (GPL-1002)
     - 7,546.97 um2
     - 7,451.72 um2
   * - utilization of the band's rows (``scripts/check_floorplan.py``)
     - 33.9%
     - 33.9%
   * - SLVT share
     - 7.0% (2,655 of 38,083 cells)
     - 7.0% (2,655 of 38,038 cells)
   * - scan chains 10, 11, 12
     - 5,586, 5,586, 110 flops
     - 5,586, 5,586, 110 flops
   * - setup at SS, ``clk`` (``flow/place/report_timing.tcl``, the base's placed database timed again
     at ``7786fcd``)
     - +13.5 ps, no failing endpoint
     - +29.3 ps, no failing endpoint
   * - setup at SS, ``axi_clk``
     - +227.0 ps
     - +241.2 ps

The paths nearest the limit end in ``u_dispatch.reserve_room`` (+29.3 ps,
from ``u_lane3``), the write packer (+29.6 ps) and ``u_completion`` (+39.9
ps), the units that hold the base's setup misses. ``scripts/check_floorplan.py``
passes every item on the placed database with ``CEDED_FRACTION = 0``, and the
early sign-off run (``signoff run signoff/row_update_engine_ceded.toml --early
build/row_update_engine_ceded/place.odb -j 4``) passed lock, placement (taps),
exceptions, constrained and sdc, SIGNOFF PARTIAL.

Clock tree and global route
---------------------------

``make eco-cts eco-global-route`` ran the base's clock spine, leaf trim and
padding, repair after the tree, and global routing with repair, in 8 and 12
minutes. The base's figures are r14's, from its own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (r14)
     - ceded
   * - insertion target at SS (``after_tree.tcl``)
     - 488.2 ps
     - 484.1 ps
   * - leaf pads, hold buffers after the tree
     - 1,496, 5,576
     - 1,893, 5,683
   * - after the tree: setup SS, hold SS, hold FF
     - +49.8, +8.0, +2.3 ps
     - +49.7, +4.1, -1.0 ps (3 endpoints)
   * - global route: overflow on every layer
     - 0
     - 0
   * - global route: wire length
     - 643,756 um
     - 639,742 um
   * - global route: usage of M4, M6
     - 28.34%, 23.50%
     - 31.59%, 26.68%
   * - hold buffers in repair at global route
     - 769
     - 1,082
   * - at global route: setup SS, setup FF
     - +49.6, +202.0 ps
     - +49.2, +203.9 ps
   * - at global route: hold SS, hold FF
     - +9.7, +3.6 ps
     - +8.2, +1.9 ps
   * - at global route: ``clk`` insertion, skew over all registers at SS
     - 556.5, 68.4 ps
     - 553.8, 62.0 ps

Both routes needed the extra iterations (GRT-0101) and ended without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              940251        297043           31.59%             0 /  0 /  0
    M6              711080        189690           26.68%             0 /  0 /  0
    Total          5500250        949088           17.26%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 639742 um

By the router's count the revision has 11% less routing resource than the
base (5,500,250 against 6,185,704), although the strip is 4% of the area. The
partitions block M2 to M6 over most of the die, and the strip was free over its
full height: 3,731 um2 of the 33,480 um2 outside the partitions, or 11%. Usage
rises by about 3 points on M4 and M6, and no layer overflows. The small hold
miss at FF after the tree is repaired at global route. Timing at global route
is within 2 ps of the base's at every corner.

Scan order and the frozen table
-------------------------------

The first placement stitched the top's chains by location, as the base does,
and ``signoff run signoff/row_update_engine_ceded.toml --only frozen`` on that
placed database against the base's r14 final database read::

    pass ports: 0 changes
    fail logic: 10282 changes: _58964_ (its cell or an input differs), _58965_ (its cell or an input differs), ...
    pass pin_order: 0 changes

The same check on the base's own placed database passed logic with no change
(14,809 cells removed and 435 resized are repair's), so the changes are the
scan inputs of the re-stitched chains. We tried wiring every scan input to its
base predecessor after stitching: 10,279 scan inputs changed, and the scan hops
came to 69,589 um against 22,554 um by location (the base's own hops are
19,897 um), because placement does not put the registers where the base had
them. We kept stitching by location and left logic out of the frozen table.
The functional logic is still proved by ``equiv`` against the base's netlist.

With the frozen table as committed, ``signoff run
signoff/row_update_engine_ceded.toml --only frozen,placement,goals -D
stage=global_route -j 4`` on the global-route database passed frozen (ports
and pin order, no change) and placement (legal, every cell within 12.42 um of
a tap), and the outline goals read ``die_area_um2: 89549 (at most 89549)`` and
``die_width_um: 508.8 (at most 508.8)``. The width goal first named
``width_um``, which the command does not measure, and now names
``die_width_um``. The goal on ``bench_merge_rate`` had no figure in such a
partial run.

Own checks
----------

The final database and GDS of the revision do not exist yet, so each check ran
on a stand-in: the placed database of the first placement, and a GDS merged
from it by the flow's ``do-gds`` (``def2stream.py``, with the partitions' r14
GDS), which holds cells and pins but no routing or fill. That placement ran
on ``8897198`` with the ECO's files of ``90ea709``, before the blockage step
of ``7786fcd`` (which moved no cell in the run above), and gave the same placer
figures. The database checks passed again on this run's placed and
global-route databases. Each bad input was written from the stand-in by::

    openroad -python -no_splash -exit tests/cases/ceded/bad_database.py PLACED.odb build/ceded_scratch/bad
    python3 tests/cases/ceded/bad_layout.py MERGED.gds build/ceded_scratch/bad

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Result
   * - pins
     - base final, ceded placed
     - PASS, 829 signal pins
   * - pins
     - ``row_wr_data[0]`` moved 0.048 um east
     - FAIL: ``row_wr_data[0] (south) moved or changed shape: M5 283.776 0.000 283.800 0.400 to M5 283.824 0.000 283.848 0.400``
   * - strip, database
     - ceded placed
     - PASS, 39,827 instances read
   * - strip, database
     - ``place8971`` moved to x = 509 um
     - FAIL: ``1 of kind cell east of x = 508.8 um, e.g. place8971 to x = 509.27``
   * - strip, database
     - the base's final database
     - FAIL: die, 122 wire and via shapes (``trace_data[11]`` to x = 529.644), 243 supply shapes, 38 pins
   * - strip, layout
     - ceded stand-in GDS
     - PASS, 41 layers
   * - strip, layout
     - an M2 shape added at x = 509 to 510 um
     - FAIL: ``1 shapes on layer 20/0 east of x = 508.8 um, e.g. (509,10;510,10.018)``
   * - partitions, database
     - base final, ceded placed
     - PASS, five instances equal
   * - partitions, database
     - ``u_lane3`` moved 0.048 um east
     - FAIL: ``u_lane3 moved, turned or changed: ('lane', 394992, 42000, 'MY', 'FIRM') to ('lane', 395040, 42000, 'MY', 'FIRM')``
   * - partitions, layout
     - base final GDS, ceded stand-in GDS
     - PASS, 219 cells under the partitions, 498,518 own shapes of the base
   * - partitions, layout
     - one M4 shape of ``lane`` moved 0.036 um
     - FAIL: ``lane: layer 40/0 differs in 2 polygons within (52.125,63.312;52.977,63.336)``
   * - partitions, either
     - the same file twice
     - FAIL: ``the base and the ceded revision name the same file``

A missing input fails each check with ``... not found``. The SRAM cells are
empty in both GDS files, since the flow writes no layout for them
(``GDS_ALLOW_EMPTY``), so their comparison shows only that both are present
and empty.

The base's stamps
-----------------

The Makefile's only change is ``include eco.mk``, and no file under ``eco/``
is an input of a base stage. On the same build folder, every stamp hash of
``lane``, ``pivot`` and the top came out the same at ``7786fcd`` and with the
ECO's files, and again at ``a35e36d`` and on this branch after the move,
except the three hand-off manifests, whose hash holds the commit by design.

Not run
-------

- The revision's detailed routing and ECO rounds, final stage, sign-off run
  and own checks on its final database and GDS. The base's route stage took
  about 3 hours.
- Its floorplan, scan, flat timing and clock checks in ``make signoff``, which
  need its final netlist and parasitics.
- The hand-off views of the revision, which ``handoff.mk`` does not cover.
