==================================
Row-update engine chip integration
==================================

The row-update engine is handed to chip integration as one hard block,
``row_update_engine``. It holds four ``lane`` partitions and one ``pivot``
partition, each routed on its own and placed in the top as a fixed macro. The
partitions stand in one row above a band along the south edge, which carries the
top's own logic and all wiring between them. The logical ports, their budgets
and the partition ports are in *Row-update engine interface*. These notes cover
the physical side.

The block comes in two outlines with the same cell name, ports, partitions and
port budgets:

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - Outline
     - Die (um)
     - Built by
     - Sign-off configuration
   * - base
     - 530 x 176
     - ``make`` (every level), ``make signoff``
     - ``signoff/row_update_engine.toml``
   * - ceded
     - 508.8 x 176
     - ``make eco``, an ECO on the base's databases
     - ``signoff/row_update_engine_ceded.toml``

The chip's floorplan gives the strip east of x = 508.8 um to the
device-model evaluator, so the chip uses the ceded outline. The base outline is
delivered as well. It is the closed design that the ceded revision is derived
from and compared with, and it fits only a floorplan that leaves the strip to
the block. A chip uses exactly one of the two, since both views name the cell
``row_update_engine``.

Both outlines are signed off (run records r23 and r24). What chip integration still
meets is listed in section "Open items". Where a figure below has no run
behind it, it is marked as not measured.


Outline
-------

The base die is 530 x 176 um (93,280 um2) at RTL freeze, with its origin at the
southwest corner (run record r13). The core is inset 1.08 um from each edge.
Every partition ends at x = 500 um, and their places are given in *Row-update
engine specification*, section "Floorplan". They are nominal to within half an
M5 track, because each partition is shifted so that its clock pin lies on one of
the top's M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - die
     - 0 to 530
     - 0 to 176
     - the whole block
   * - band
     - 0 to 530
     - 0 to 42
     - the top's cells, the row-stream pins and the wiring between partitions
   * - partitions
     - 8 to 500
     - 42 to 172
     - ``u_lane0``, ``u_lane1``, ``u_pivot``, ``u_lane2``, ``u_lane3``, west to
       east
   * - east strip
     - 508.8 to 530
     - 0 to 176
     - no cell and no partition, kept for the neighbour to the east

The east strip is 4% of the width (21.2 um). In the base the top's rows end at
its west edge, so it holds no cell, but the top's power grid and its wires to
the trace pins cross it. The ceded outline ends at x = 508.8 um. Its core is
inset 1.08 um as in the base, and the partitions, the band and every row, track
and strap west of the new edge keep their base positions.


Pins
----

The table gives the base outline. The ceded outline differs only in its
trace pins (section "Pin comparison"). Every signal pin touches the die
boundary. The pins of a group are spread at an
even pitch over their span, in the order of their names and bits.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 38

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south
     - M5
     - x = 1.0 to 5.0
   * - ``row_rreq_*``, ``row_rdata_*``, ``row_wr_*``
     - south
     - M5
     - x = 8.0 to 504.8
   * - ``desc_*``, the other ``axi_*`` ports, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - west
     - M4
     - y = 1.5 to 40.5
   * - ``trace_*``
     - east, at x = 530
     - M4
     - y = 1.5 to 40.5

- South pins are 0.024 um wide and 0.4 um deep. West and east pins are 0.4 um
  deep and 0.024 um high.
- The row-stream pins end 4 um west of the east strip, so they keep their
  coordinates when the strip is ceded.
- West and east pins stay within the band, where the logic behind them is.
- The partitions' own pins are all on their south edges on M5. They face the
  band and are not reachable from outside the block.


The ceded revision
------------------

The ceded revision is built by ``make eco`` into
``build/row_update_engine_ceded`` and judged against its own sign-off
configuration, with the same limits as the base. What changes and what does
not:

- The RTL, the ``lane`` and ``pivot`` layouts and the five partition
  instances (places and orientations) are those of the base.
- The die and core end 21.2 um further west. The rows and power grid are
  built again on the new core, so the M7 supply straps end at the new edge.
  Every strap west of it keeps its base position, and the chip's bumps feed the
  same straps as in the base.
- The top's cells, clock tree and scan chains are the base's, in the same
  places. The rows get new end caps at the new edge, and the few cells under
  them move west. The nets of the moved pins and cells, and every net whose
  route reached within 5 um of the new edge, are routed again, as is the
  whole design's detailed routing from the base's global routes. Scan patterns
  of the base serve the revision.
- Every south and west pin keeps its name, layer and shape. The 34 trace pins
  move onto the new east edge with their layer, size and y, in the same order.


Pin comparison
--------------

The table compares the pins of the two outlines. It was first written by
``scripts/ceded/database.py pins`` from the base's r14 final database and the
revision's placed database (run record r16). ``make signoff`` writes the same
table for the two final databases to
``build/row_update_engine_ceded/checks/pins.txt``; on r18's top and its r20
revision it compares 829 signal pins with the same result.

.. list-table::
   :header-rows: 1
   :widths: 10 8 14 8 24 24 12

   * - Edge
     - Layer
     - Ports
     - Pins
     - Base (um)
     - Ceded (um)
     - Result
   * - south
     - M5
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 4
     - x = 1.488 to 4.536
     - the same
     - unchanged
   * - south
     - M5
     - ``row_rreq_*``
     - 36
     - x = 8.400 to 37.896
     - the same
     - unchanged
   * - south
     - M5
     - ``row_rdata_*``
     - 259
     - x = 38.736 to 256.008
     - the same
     - unchanged
   * - south
     - M5
     - ``row_wr_*``
     - 295
     - x = 256.800 to 504.408
     - the same
     - unchanged
   * - west
     - M4
     - ``desc_*``
     - 67
     - y = 1.584 to 14.424
     - the same
     - unchanged
   * - west
     - M4
     - other ``axi_*``
     - 106
     - y = 14.592 to 34.968
     - the same
     - unchanged
   * - west
     - M4
     - ``scan_*``, ``test_mode``
     - 28
     - y = 35.136 to 40.392
     - the same
     - unchanged
   * - east
     - M4
     - ``trace_*``
     - 34
     - x = 530.0, y = 2.064 to 39.960
     - x = 508.8, y = 2.064 to 39.960
     - moved, order kept

The supply pins are the M7 straps, which end at the new edge.

Three checks of the project compare the outlines in ``make signoff``, on the
two final databases and GDS files:

- ``ceded_pins``: the table above, with every south and west pin equal in
  name, direction, layer and shape, every trace pin on the new east edge, and
  no pin added or lost.
- ``ceded_strip``: no cell, wire, via, pin, fill or GDS shape of the revision
  east of x = 508.8 um.
- ``ceded_partitions``: the ``lane`` and ``pivot`` cells and every cell under
  them, SRAM and standard cells included, equal shape for shape (an XOR per
  cell and layer) in the two merged GDS files, and the five instances at the
  same origins and orientations in both GDS files and both databases.

Each passed on the revision's placed database and a GDS merged from it, and
failed on an input changed on purpose (run record r16). All three pass on the
revision's final layout (r20).


Power
-----

The block has one voltage domain with the supply nets ``VDD`` and ``VSS``. Its
supply pins are the top's M7 straps, which run north to south over the whole
die in ``VDD`` and ``VSS`` pairs, 0.544 um wide and 0.096 um apart, at a pitch
of 4.32 um, and take 25% of M7. The chip's grid connects to them from M8. In
the ceded outline the straps end at x = 508.8 um, and those west of it are
where the base has them.

Below the M7 straps:

- The band has M1 and M2 rails on every row, M5 straps at a pitch of 5.4 um and
  M6 straps at 10.8 um.
- Each partition has the same rails and M5 straps, and M6 straps 0.544 um wide
  every 2.7 um that are its supply pins. The top's M7 straps reach them through
  V6 arrays.
- The SRAM macros' M4 supply bars are reached from the partitions' M5 straps.

Sign-off reports 171.6 mW for the block on the testbench's workload (r22), of
which 18.1 mW are the top's own cells, 33.5 mW each lane and 19.5 mW the pivot
partition in their own runs. These are estimates, because each SRAM
macro is counted at a fixed power. The ceded revision reads 171.6 mW as well
(r23, r24).

IR budget
~~~~~~~~~

The block's static IR limit is 3% per rail, split as 1.0% inside a partition and
2.0% in the top, so the drop in the chip's grid above the M7 straps is not part
of it. The chip's bumps feed the M7 straps at the points of ``[power] sources``
in ``signoff/row_update_engine.toml``. No bump stands over the ceded strip, so
the ceded revision is fed at the same points, and its configuration lists them
unchanged.

Each partition is judged by its own sign-off run, with every one of its M6 pins
held at the supply. The sign-off command's IR check at the top puts each
partition's whole power on one node of its abstract. It reads 1.69% (VDD) and
1.61% (VSS) on r22's top against 2%. ``scripts/ir`` adds a check at both
outlines that sees where each partition's current enters the top's grid. It solves the top's grid from the final database,
with each partition's power from the partition's own run spread over its M6
pins and the top's cells at the power of the top's own run, and adds the
partition's own drop at its pins. The sum must stay within 3% and the top's
grid within 2%.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Outline
     - ``make signoff`` item
     - Reads
     - Feed points
   * - base
     - ``ir_drop``
     - ``build/row_update_engine/final.odb``, ``build/signoff/row_update_engine``
     - the base's
   * - ceded
     - ``ir_drop_ceded``
     - ``build/row_update_engine_ceded/final.odb``,
       ``build/signoff/row_update_engine_ceded``
     - the base's

Both read the partitions' runs in ``build/signoff/lane`` and
``build/signoff/pivot``. Each fails when a figure is over its limit, when an
input or run is missing or is not of the current database, and when the
revision's configuration names other feed points than the base's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, outline
     - ``VDD``
     - ``VSS``
     - Run
   * - ``lane``, its own grid
     - 0.60%
     - 0.56%
     - r22
   * - ``pivot``, its own grid
     - 0.38%
     - 0.36%
     - r22
   * - base, top's grid (``scripts/ir``)
     - 1.29%
     - 1.39%
     - r22
   * - base, worst sum with a partition's own drop (``scripts/ir``)
     - 1.41% (u_lane3)
     - 1.94% (u_lane0)
     - r22
   * - base, sign-off command
     - 1.69%
     - 1.61%
     - r22
   * - ceded, top's grid (``scripts/ir``)
     - 1.28%
     - 1.32%
     - r23

Before r22 the worst node was at partition pin ends about 30 um east or west of
the nearest pad of their rail, since over a partition the only east-west path
was that partition's own M6 pins, and no M7 grid closed it (4.95% on r18's top,
``runs/r15_top_grid.rst``). The partitions' M6 straps are now 0.544 um wide
every 2.7 um, and M6 bridges join each partition's supply pins to its
neighbour's across the channels, with V6 arrays onto the channels' M7 straps
(``runs/r19_grid_study.rst``, built in r22).


Clocks
------

``clk`` and ``axi_clk`` enter at the west end of the south edge in both
outlines. The chip must deliver ``axi_clk`` as ``clk`` divided by two with
rising edges aligned, because the block times the paths between the two clocks
as synchronous. In shift mode both run at 100 MHz. The insertion limits match
the memory controller's own tree, so the row streams need no crossing.

Insertion is measured over all levels by ``scripts/clocks`` on the final
layouts (items ``clock_tree`` and ``clock_tree_ceded`` of ``make signoff``),
at the registers of the top and of every partition.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 27 27

   * - Clock
     - Period
     - Insertion limit
     - Base, SS (r22, r23)
     - Ceded, SS (r23, r24)
   * - ``clk``
     - 1.0 ns
     - 600 ps
     - 592.5 ps
     - 590.5 ps
   * - ``axi_clk``
     - 2.0 ns
     - 700 ps
     - 571.4 ps
     - 570.8 ps

Skew over all registers of both clocks, partitions included, is 59.3 ps at SS
and 67.9 ps at FF against 100 ps in the base, and 63.3 ps at worst in the ceded
revision, which keeps the base's clock tree (r23).

Every port budget counts from the mean clock arrival at the block's registers.
The SDCs name the register whose arrival is nearest that mean as the reference
pin of each input and output delay. In the Liberty views the arcs of each port
already contain the block's insertion delay.


Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low, enter at the west end of the south edge next to the clocks
and may be asserted asynchronously. Each passes a two-stage synchronizer in the
top. The top's SDCs bound the wire from each reset port to its first
synchronizer stage at 500 ps and time no hold on it. The minimum lengths, and
what a reset of one domain alone does, are in *Row-update engine
specification*, section "Resets".


Scan
----

The block has 13 scan chains on ``scan_in[12:0]`` and ``scan_out[12:0]``. Chain
12 holds the ``axi_clk`` flip-flops and the others hold ``clk`` flip-flops. Bits
0 to 9 are the partitions' chains and bits 10 to 12 the top's, as listed in
*Row-update engine specification*, section "Modes and scan".

- In shift mode ``scan_en`` and ``test_mode`` are 1. In functional mode both
  must be held at 0.
- ``test_mode`` makes every clock gate pass every edge.
- ``scan_out[9:0]`` pass AND gates with ``scan_en`` in the top and read 0
  whenever ``scan_en`` is low.

A shift through all 13 chains of the base's final netlists passed in runs r13
and r14. The ceded revision keeps the base's chains and their order, and the
shift through its final netlist passes (r20).


Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Signal nets
     - Clock nets
     - Supply pins
   * - ``lane``, ``pivot``
     - M2 to M6
     - M4 to M6
     - M6 straps
   * - top
     - M2 to M7
     - M4 to M7
     - M7 straps

M1 carries only cell pins and rails. Over a partition the top uses only M7, so
every east-west wire of the top runs in the band. Each abstract LEF blocks every
metal layer up to its level's top layer over nearly the whole outline, so the
chip routes over the block on M8 and above.


Hand-off views
--------------

Each level and each outline has a folder of views, written from its final
database. The top's views describe the whole block. The partitions' folders are
needed where a run reads the block through its netlists, such as chip-level LVS
or flat timing, because the top's netlist instantiates ``lane`` and ``pivot``
as cells. They are the same for both outlines.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Folder
     - Views of
   * - ``build/handoff/lane``, ``build/handoff/pivot``
     - the partitions, for both outlines
   * - ``build/handoff/row_update_engine``
     - the base outline
   * - ``build/handoff/row_update_engine_ceded``
     - the ceded outline

Each folder holds these files, named after the cell. The ceded folder's files
are therefore named ``row_update_engine.*`` like the base's, and one folder can
take the place of the other without renaming.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``CELL.gds``
     - layout. The top's GDS contains the partitions' layouts.
   * - ``CELL.lef``
     - abstract with pins, supply pins and obstructions
   * - ``CELL_slow.lib``, ``CELL_typical.lib``, ``CELL_fast.lib``
     - timing model at each corner
   * - ``CELL.v``
     - final netlist
   * - ``CELL.spef``
     - parasitics of the level's own routed nets
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - constraints of each mode
   * - ``manifest.txt``
     - the level, the cell, the commit that the views were built from, and
       the SHA-256 of each file

``make handoff`` writes every folder. ``make handoff-lane``, ``make
handoff-pivot``, ``make handoff-top`` and ``make handoff-ceded`` write one.
Each waits for its level's final stage, so from a fresh checkout it runs the
whole flow first, and ``handoff-ceded`` runs ``make eco`` as well. GDS,
netlist, LEF and Liberty are copies of the final stage's own files. The
ceded revision's final stage writes its LEF and Liberty views with the base's
commands, in one OpenROAD session per corner. The SPEF and the SDCs are written by
OpenROAD sessions on the final database. A file is rebuilt only when the
content of its inputs changes.

The SDCs are written by the tool from the mode's constraints and stand alone.
They contain only SDC commands and object queries, with each port budget's
reference register named, and need neither the block's flow nor the procedures
that its own constraints source. ``flow/handoff/check_constraints.py`` checks
this on every SDC that it writes, together with the test pins' case values of
the mode.

The manifest names the checkout's commit, with a note where the checkout had
uncommitted changes. ``HANDOFF_FINAL=`` takes the final files as they stand,
without the final stage, and the manifest then says that they were not
checked against the commit. Such a folder is for trying the rules only.

In r24 all four folders were written from the release build (run record
r24).


Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - View
     - Corner
     - Supply, temperature
     - Libraries
   * - ``slow``
     - SS
     - 0.63 V, 100 C
     - ASAP7 SS
   * - ``typical``
     - TT
     - 0.7 V, 25 C
     - ASAP7 TT
   * - ``fast``
     - FF
     - 0.77 V, 0 C
     - ASAP7 FF

- The SRAM macros have only a typical model, which every corner uses. The
  partitions' SDCs give the macros twice the 5% OCV derate for that reason, and
  timing through a macro at SS and FF is an estimate.
- Each Liberty view is written in an OpenROAD session with its corner alone,
  since with several corners loaded the fast view would get the slow corner's
  delays. Parasitics are extracted from the routed database with the
  platform's RCX rules, and the clocks are propagated through the built tree.
- The Liberty views come from the functional constraints without input drivers.
  ``scan_en`` and ``test_mode`` are left free and the flow's multicycle paths on
  them are dropped, so the test arcs keep the functional edge. A chip-level run
  holds both pins by case analysis in each mode, as the block's own sign-off
  does.
- The SDCs hold ``scan_en`` and ``test_mode`` by case analysis (0 in ``func``,
  1 in ``shift``) and set the clocks as propagated. They are written by the tool
  and need no procedure or setting of the block's flow. Times are in ps and
  capacitances in fF, the units of the ASAP7 libraries, since the files set no
  units.
- The platform's RCX rules hold one process corner, so one SPEF serves all
  three views.


Open items
----------

The base outline is signed off in the release builds r23 and r24, each a
``make signoff`` from an empty folder that gave r22's databases bit for bit:
the lane, the pivot partition and the top each give SIGNOFF PASS, and so do
flat timing over all levels (+20.6 ps at SS, +5.8 ps of hold at FF), the
clocks over all levels (``clk`` 592.5 ps at SS, ``axi_clk`` 571.4 ps, skew
67.9 ps at worst) and the IR over the levels (1.94% at worst). Items a user of
either outline will meet:

- The top's Liberty views are merged from models at an ideal and at a 150 ps
  input edge, like the partitions'. They therefore carry a max_transition of
  150 ps on every constrained input, which the chip's drivers must meet.
- ``clk`` insertion leaves 7.5 ps below its 600 ps limit, so the memory
  controller's tree gets little room from this block.
- Performance seen by the chip: the merge rate is under 0.95 at some workload
  seeds (worst 0.9344 at seed 4 in the specification's condition). Three of the
  170 pivots that the forwarding limit binds in the sign-off testbench runs are
  stored behind a continuation of the same pivot and miss it. The sequencer
  rule of the specification avoids that case.

Inside the block, and not seen at its boundary: the lane's own tree reaches its
port registers at 224.2 ps mean at SS against the plan's 200 ps (r22).

The ceded revision of r23 and r24 is the strip edit of the base's top with up to two
repair rounds on its new routes. It keeps the base's partitions, clock tree
and scan chains, adds 255 buffers, moves 535 top cells and routes every net
again. Its sign-off run gives SIGNOFF PASS (31 checks):

- Setup +16.9 ps at SS and hold +8.5 ps at FF, routing, DRC and LVS clean, no
  pin over its slew limit (the worst lane input pin at 149.9 ps against
  150 ps), and the sign-off command's IR check at 1.69% (VDD) and 1.61% (VSS).
- Its pin, strip, partition, target, scan, clock and IR checks pass, and flat
  timing over all levels passes at +22.5 ps of setup at SS. Flat hold at SS is
  0.0 ps on ``u_lane2/u_fill_insert.out_entry[24]`` into the top's fill
  register, which passes with no margin (the base reads +6.1 ps there).
- r24's ``make signoff`` built it from the base's final database and ran
  every item of both outlines (its second pass, after the first ran out of
  memory in the ceded build). Its database equals that of the edit's r23
  trial bit for bit.
