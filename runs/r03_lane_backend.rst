=====================================
r03: lane past global placement
=====================================

This run took the placed lane of 03:14 on 2026-12-25 (``build/lane/place.odb``,
synthesized at 03:10 from the working tree after commit ``5691598``) through the
new ``cts-lane`` and ``route-lane`` stages with ``NUM_CORES=8``, from 03:38 to
04:00. It stopped in detailed routing, so ``final-lane`` and the sign-off run
did not start. The RTL in the tree had changed after that synthesis, so the
stages were run with ``make -o build/lane/stamps/place.done`` to keep the placed
database as it was.

The settings of these stages are in ``flow/lane/backend.mk``, which includes
``flow/lane/config.mk`` and is read only by them, and the hooks are in
``flow/cts`` and ``flow/route``.


Stages and times
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Elapsed
     - Result
   * - repair_design (3_4)
     - 0:59
     - nothing to repair, 29,261 instances
   * - detailed placement (3_5)
     - 0:58
     - legal, average displacement 0.3 um, worst 1.2 um
   * - clock tree and repair (4_1)
     - 2:37
     - 30,132 instances before repair, 4,585 hold buffers added
   * - global route and repair (5_1)
     - 7:13
     - no overflow, 35,007 instances, 7,449 um2 (56.7%)
   * - detailed route (5_2)
     - 6:46
     - stopped with DRT-0255 in the first iteration


Clock tree
----------

The tree is BUFx12 (LVT) with clock wires estimated on M5. The four banks'
clock pins are taken off the clock net before the tree is built
(``flow/cts/before_tree.tcl``) and then hung on the nearest leaf net that
reaches ``clk`` through buffers alone (``flow/cts/after_tree.tcl``), which
then reads the SDC again with ``::clock_tree_built`` set and repairs timing.
The tree builder still puts the 42 clock gates on a tree of their own (``clk``,
42 sinks, 11 leaf buffers) beside the registers' (``clk_regs``, 1,615 sinks,
135 leaf buffers), and it added 15 delay buffers to balance them.

We measured the latency of every register clock pin after the tree, with test
pins held as sign-off holds them and parasitics estimated from placement. Each
figure counts from the clock port and includes the 36 ps (SS) of the SDC's
BUFx2 driver on ``clk``, which the top's tree replaces.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sinks
     - SS range (ps)
     - SS mean (ps)
     - FF range (ps)
     - FF mean (ps)
   * - 4,388 registers
     - 251 to 290
     - 276
     - 140 to 166
     - 155
   * - 4 banks
     - 295 to 327
     -
     - 170 to 202
     -
   * - partition budget
     - about 200 from the pin
     -
     - 30 ps of skew
     -

So the registers see about 240 ps at SS from the clock pin, against the
specification's partition budget of about 200 ps, and spread over 39 ps (36 ps
between the 1st and 99th percentile) against 30 ps. The banks are 20 to 50 ps
later than the latest register, because their leaf buffers stand 8 to 49 um
from them (``4_1_cts.log``)::

   after_tree: u_row_store.g_bank\[0\].u_bank/u_macro clk on clknet_leaf_30_clk_regs, 49.4 um from its driver
   after_tree: u_row_store.g_bank\[1\].u_bank/u_macro clk on clknet_leaf_27_clk_regs, 33.3 um from its driver
   after_tree: u_row_store.g_bank\[2\].u_bank/u_macro clk on clknet_leaf_65_clk_regs, 38.0 um from its driver
   after_tree: u_row_store.g_bank\[3\].u_bank/u_macro clk on clknet_leaf_59_clk_regs, 8.1 um from its driver

``report_clock_skew`` gives 214 ps of setup skew at SS, because it counts the
clock gates' enable checks, whose clock pins sit about 130 ps ahead of the
registers.


Timing after the tree and at global route
-----------------------------------------

The flow's figures (``build/lane/reports/asap7/lane/base/4_cts_corners.txt`` and
``5_1_grt_corners.txt``) use the flow's SDC, in which ``scan_en`` and
``test_mode`` are free ports with the functional 700 ps input budget. The held
columns come from a separate OpenROAD session on the same databases, with the
test pins held by case analysis as sign-off's functional mode holds them and
parasitics from placement (after the tree) or from the global route.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure (ps)
     - Tree, flow
     - Tree, held
     - Global route, flow
     - Global route, held
   * - setup WNS SS
     - -41.2
     - 17.7
     - -45.8
     - 9.1
   * - setup TNS SS
     - -1,075.4
     - 0
     - -33,071.8
     - 0
   * - hold WNS SS
     - 20.7
     - 29.2
     - 26.3
     - 26.3
   * - setup WNS FF
     - 87.4
     - 128.7
     - 64.9
     - 112.1
   * - hold WNS FF
     - 14.9
     - 8.5
     - 14.5
     - 7.0

Every flow failure starts at ``test_mode`` or ``scan_en``: the clock gates'
``SE`` pins and the scan flops' ``SE`` pins with 700 ps spent outside, for
example ``test_mode`` to ``u_merge/u_step_gate.u_cell/SE``. Repair at global
route could not mend them and spent most of its 7 minutes on them. The tree's
repair added 4,585 hold buffers, most of them on the scan hops, which the flow
times at the functional period (area from 6,907 to 7,449 um2 with the banks,
utilization from 53% to 56.7%). With the test pins held, the lane meets setup
and hold at both corners after the tree and at global route, with 9 ps of setup
left at SS.


Global route
------------

From ``5_1_grt.log``::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              268763         86359           32.13%             0 /  0 /  0
   M3              373324        131163           35.13%             0 /  0 /  0
   M4              284673         43691           15.35%             0 /  0 /  0
   M5              305920         20269            6.63%             0 /  0 /  0
   M6              220841           146            0.07%             0 /  0 /  0
   Total          1453521        281628           19.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 219857 um


Detailed route failure
----------------------

From ``5_2_route.log``, after 70% of the first iteration (5,257 violations by
then)::

   [ERROR DRT-0255] Maze Route cannot find path of net u_row_store.g_bank\[3\].read_data\[15\] in worker of routeBox ( 83790 47880 ) ( 87780 51870 ).
   Failed to find a path between pin u_row_store.g_bank\[3\].u_bank/u_macro/wd_in[2] and source aps:
   ( 321 440 3 ) (Idx) / ( 83790 64476 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_65_clk_regs in worker of routeBox ( 83790 127680 ) ( 87780 130000 ).

All eleven failed nets end on pins of the east column (banks 2 and 3), in the
column of routing tiles from x = 83.79 to 87.78 um in front of their pins, one
net in each tile. No net of the west column fails. The east banks stand at x = 87.176 um, flush with the
core's east edge, and the west banks are mirrored at the west edge. A bank pin
is 24 nm wide on M4. Each west pin holds an M3 track (at 17.793 um), but no M3
track passes through an east pin (the tracks at 87.165 and 87.201 um miss it by
11 nm and 1 nm). Both columns also give DRT-0419 (no track through the pin's centre) on every pin.

We tried two changes on copies of the databases, outside the flow, and each
time detailed routing stopped on the same eleven nets in the same tiles:

- The east banks moved 18 nm west (x = 87.158 um), so that an M3 track passes
  through each east pin as it does through each west pin. The track phase is
  therefore not the cause.
- A plain global route of ``build/lane/cts.odb`` (without the flow's repair),
  with 60% of M4 and 50% of M3 taken out from x = 82 to 87.2 um in front of the
  east banks. Crowding in the global route is therefore not the cause either.

The cause is still open. The two columns differ in where the core grid's M5 straps cross them: over the
west banks the VDD strap (x = 17.712 to 17.832 um) covers the pins (17.776 to
17.800 um), while over the east banks the nearest pair stands 0.5 um inside
(87.72 um) and another pair, with its M2-to-M5 via stacks at every rail, 4.5 um
in front of the pins (82.32 to 82.63 um). We have not shown that this matters.
The next step is ``detailed_route_debug`` on one of these nets, then a change
of the east column's position or of the strap offset in the floorplan.


Not checked
-----------

- Detailed routing, antennas, fill, the final database, GDS and the final
  views, so no DRC count, no extracted timing and no sign-off run.
- Hold at FF is judged with parasitics from placement and global route only.
- The clock's slew and the port registers' spread against the mean, which
  sign-off's ``clocks`` item judges, were not measured.
- The banks' views are typical only, so every figure on a bank path is an
  estimate.
