====================================
r06: top level past global placement
====================================

The top was taken from the RTL of commit ``22c4585`` (the timing and size
changes and the F5 rule) through placement, its clock tree and global routing,
with the flow of commit ``a344a69`` at 8 threads, against the routed
partitions of r05. Global routing ended with 13,442 overflows, nearly all of
them on M6 over the band. A first detailed route was stopped at 30% of its
first iteration (23,597 violations). A second one, limited to five
iterations, ended with 11,284 violations and wrote a GDS (see the last
section), on which no sign-off run was made. The views that
this run read are the partitions' first final views (lane 07:37, pivot 07:46),
written before the r05 layouts were rebuilt.

.. image:: pictures/row_update_engine_cts.png
   :width: 90%


Synthesis and placement
-----------------------

The top's own logic is 36,555 cells (34,164 without buffers, 11,286 flops,
181 clock gates) against 37,965 (35,424) in r04. The band's rows are 52.0% used
after placement (``scripts/check_floorplan.py``), and every floorplan, channel,
pin and scan item of that script passes (26 items, three chains of 5,588, 5,588
and 110 flops).

The placed timing below is from the database after repair and detailed
placement (``3_place.odb``), with ideal clocks at the top and the partitions'
final views, in which each partition's outputs carry its own clock insertion
(about 260 ps for a lane):

.. code-block:: text

   mode   scene    clock      setup_ps       tns_ps    failing
   func   slow     clk          -303.5     -41911.6        650
   func   slow     axi_clk       341.7          0.0          0
   func   fast     clk            91.0          0.0          0
   unit           worst_ps  under_50  worst_from  worst_endpoint
   u_pivot          -303.5        34  u_lane3     u_pivot/fill_entry[37]
   u_completion     -194.5        69  u_lane0     u_completion.accounted_region[7]
   u_dispatch       -155.8       266  u_lane0     u_dispatch.outstanding[32]
   u_read_request   -134.8       444  u_lane0     u_read_request.queue_local[47]

Every worst path starts at a lane's output. The routed lane's view gives its
outputs 150 to 173 ps from the clock pin, against a few tens of picoseconds in
r04's views of placed partitions without a tree, so these figures are not
comparable with r04. Reading the paths:

- ``u_lane0/out_tag`` to ``u_completion.accounted_region`` and to
  ``u_dispatch.outstanding``: the lanes' outputs enter about twelve levels of
  logic in the top (a NOR3 of 194 ps, an AND3 driving 26 loads, an AO32 of
  116 ps) before any register. The top's side of a partition port has about
  300 ps, so these outputs must be registered where they enter the band.
- ``u_lane3/out_valid`` to ``u_pivot/fill_entry``: the fill multiplexer's
  select logic, a BUFx10 with 21 loads (113 ps), two wire repeaters over about
  200 um and an OR3x1 that drives the wire to the pivot partition (142 ps), in
  all about 900 ps between the lane's output and the pivot partition's input,
  whose own tree takes another 144 ps. The plan lets the top add no register
  on the forwarding loop, which has 8 of its 10 cycles in use (``scripts/loop``),
  so either this path is rebuilt as a plain multiplexer driven from registered
  selects, or one register is added here and the loop is counted again.

A second reading gives the partitions' clock pins their own insertion as
negative latency (227 ps for a lane, 170 ps for the pivot partition at SS), so
that every partition register is clocked with the top's, as the clock plan
intends. The lanes' outputs then have the time they need (``u_completion``
-36 ps), and the paths into the partitions lose it instead:

.. code-block:: text

   func   slow     clk          -422.3      -7538.3         84
   func   fast     clk          -136.0       -444.4          7
   unit           worst_ps  under_50  worst_from        worst_endpoint
   u_pivot          -422.3        52  u_pivot_control   u_pivot/fill_entry[37]
   u_lane3          -214.7         3  port scan_in[7]   u_lane3/scan_in[1]
   u_dispatch       -128.2        60  u_pivot_control   u_dispatch.cmd_tag[10]

The fill port into the pivot partition is the worst path in both readings.
The ``scan_in`` paths exist only because a partition's view does not see the
scan enable held inside it.


Clock tree
----------

The tree builder clocks the top's own registers. The partitions' clock pins
come off the clock net first and are driven after the tree from a spine of
BUFx16f buffers that runs east from the southwest corner along the band, with
the top's roots and the spine's taps padded towards one insertion target. After
the tree and its repair, the flow reports:

.. code-block:: text

   corner   check      wns_ps       tns_ps  failing
   slow     setup      -162.5       -328.7       14
   slow     hold          6.4          0.0        0
   fast     setup       127.2          0.0        0
   fast     hold          1.9          0.0        0

The tree step took 7:00 and its repair 0:50, and left 50,271 cells
(8,057 um2, 61.2% of the band's rows, 13.0% SLVT) with 7,391 hold buffers. The
hold margin is 4 ps at the top: with the partitions' 15 ps, repair stopped with
RSZ-0060 after 8,812 hold buffers.

The flow's corner report takes each partition's latency from its view (the
mean of its clock tree paths) and gives, over all registers of all levels:

.. list-table::
   :header-rows: 1

   * - Corner and stage
     - ``clk`` insertion (ps)
     - ``axi_clk`` insertion (ps)
     - Skew (ps)
   * - SS, after the tree
     - 562.0
     - 534.0
     - 77.5
   * - FF, after the tree
     - 374.9
     - 328.9
     - 78.9
   * - SS, global route
     - 728.1
     - 545.2
     - 220.1
   * - FF, global route
     - 524.7
     - 335.4
     - 215.7

The balance held with wires estimated from placement and broke at global
route, where the spine runs from lane 0 at 535 ps to lane 3 at 701 ps and the
top's own registers spread from 601 to 712 ps.

A flat reading of the tree's database (``scripts/flat`` and ``scripts/clocks``,
the top's netlist with the lanes' and the pivot partition's final netlists and
parasitics, placement parasitics at the top) shows what the flow's view of the
partitions hides:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ps)
     - ``axi_clk`` insertion (ps)
     - Skew, all levels (ps)
     - Setup (ps)
     - Hold (ps)
   * - SS
     - 660.4 (limit 600)
     - 564.3
     - 123.1 (limit 100)
     - -268.3 (304 endpoints)
     - -14.9
   * - FF
     - 462.1
     - 347.7
     - 129.8
     - +60.9
     - -56.6 (2,713 endpoints)

The skew comes from the partitions' arrival growing from west to east (the
earliest lane 0 register at 537 ps, the latest lane 3 register at 660 ps, SS),
so the spine's taps are not yet balanced against the lanes' own insertion. The
hold misses at FF are ``axi_clk`` control registers that feed ``clk`` event
counters, with the ``axi_clk`` tree about 100 ps ahead of the top's ``clk``
registers.


Global route
------------

Global routing took about 9.5 minutes. The flow's timing at global route, with
the test pins free as the flow has them:

.. code-block:: text

   SS setup   -300.4 ps  (TNS -146,046 ps, 1,221 endpoints)
   SS hold     -62.0 ps
   FF setup     -5.7 ps
   FF hold     -91.0 ps  (TNS -67,500 ps)

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              907985        277972           30.61%             4 /  0 / 21
   M4              835427        329031           39.38%             1 /  0 / 10
   M5              793696         75167            9.47%             1 /  6 / 35
   M6              592779        236505           39.90%            16 /  0 / 13362
   M7              580360          4476            0.77%             0 /  4 / 12
   Total          4855038       1163551           23.97%            22 / 12 / 13442
   [INFO GRT-0018] Total wirelength: 798580 um

The overflow is the band's horizontal demand on M6: all wiring between the
partitions and the top's 36,000 cells run east and west in a band 28 um tall,
where M6 also carries the grid's straps and the clock spine's tracks. Repair
at global route was skipped, because its incremental route after
``repair_design`` had not ended after 15 minutes. The flow's guidance is to
start detailed routing only without overflow, so the next run needs more
horizontal capacity in the band before routing: a taller band or a wider strap
pitch on M6 there, and the write packers (about 10,000 cells, the east half of
the band in the picture) placed under the lanes that they serve.


Detailed routing limited to four iterations
-------------------------------------------

A second run from the same tree's database, with the detailed router stopped
after its iterations 0 to 4 (``DETAILED_ROUTE_END_ITERATION = 4``, commit
``f85d261``), took 9:19 for global routing and 1:43:18 for detailed routing on 8
threads, and wrote the final database and a GDS with the partitions merged
(``build/row_update_engine/final.gds``, 170 MB). Violations fell from 75,062
after the first iteration to 28,229, 26,267, 13,780 and 11,284 at the end:

.. code-block:: text

   4735 Lef58EolKeepOut      1178 Metal Spacing          683 Lef58CutSpacingTable
   3280 Short                1071 Lef58SpacingEndOfLine  152 Cut Short

.. image:: pictures/row_update_engine_final.png
   :width: 90%

The flow's extracted timing at the slow corner is -504.0 ps of setup (TNS
-266,912 ps, 1,673 endpoints) and -51.3 ps of hold (506 endpoints). The layout
is not usable as it stands, and no ``signoff`` run was made on it: it shows how
far the band's routing is from closing, and the next run starts from the
floorplan and clock changes listed below.

What is open
------------

- A clean detailed route (11,284 violations after five iterations), the top's
  full ``signoff`` run, and the flat timing and clock checks on final layouts.
- Global route overflow (13,442, on M6 over the band).
- Clock insertion (660 ps at SS against 600 ps) and skew over all levels
  (123 ps against 100 ps), and the ``axi_clk`` to ``clk`` hold misses at FF.
- The top's own logic: 34,164 cells against the size bar of 30,000.
- Each partition's own register spread takes much of the skew limit (lane 187
  to 260 ps at SS, pivot partition 145 to 201 ps).
- The spine is not held to reserved M6 tracks, and the tree is not rebalanced
  with the global route's wires.
- The hold repair after detailed routing (``after_detail_route.tcl``) has not
  run on the top.
