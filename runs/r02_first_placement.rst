=======================================
r02: first global placement, all levels
=======================================

This run took the netlists of r01 through floorplan, scan swap, global placement
and scan stitching at every level, with outlines re-derived from the first
synthesis, and timed each placed database in both modes. It ran on 2026-12-25
(pivot partition 01:41 to 01:44, lane 01:58 to 02:03, top 02:10 to 02:19) from
the working tree just before commit ``d3c7af4``. The top's ``config.mk`` and
``flow/place/scan_stitch.tcl`` were edited again after the top was placed and
before that commit.

Timing is with ideal clocks and parasitics estimated from placement, at the SS
and FF corners, as ``flow/place/report_timing.tcl`` writes it to
``build/LEVEL/timing_place.txt``. The top reads the partitions through the
Liberty views written from their placed databases (``build/lane/views``,
``build/pivot/views``).


Floorplan from the first synthesis
----------------------------------

The plan sized every outline at 0.14 um2 per cell. The first synthesis gave the
areas instead, and ``flow/*/config.mk`` derives the outlines from them:

- Lane: 3,802 um2 of cells, 4,153 um2 with scan flops, taps and ties, and 6,962
  um2 with the four banks. At 53% that needs a core of 13,136 um2, 102.9 um wide
  at the partition height of 130 um (rows over 127.7 um), so the outline is 105
  x 130 um.
- Pivot partition: sized from the latest count (12,164 cells, 1,766 um2), 1,976
  um2 with scan, taps and ties, and 2,538 um2 with the two staging buffers. At 52%
  that is a core of 4,880 um2, 38.2 um wide, so the outline is 40 x 130 um.
- Top: a west margin of 8 um, four lanes of 105 um, the pivot partition's 40 um
  and four channels of 8 um end the row of partitions at 500 um. The die is 530 um
  wide, so the ceded strip (4%, 21.2 um) runs from x = 508.8 to 530, 8.8 um east
  of ``u_lane3``. The band stays 28 um high.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Plan
     - This run
   * - lane outline
     - 86 x 130 um
     - 105 x 130 um
   * - pivot partition outline
     - 48 x 130 um
     - 40 x 130 um
   * - die
     - 460 x 162 um (2.8 to 1)
     - 530 x 162 um (3.3 to 1)
   * - ceded strip
     - x = 441.6 to 460
     - x = 508.8 to 530
   * - channels
     - 8 um
     - 8 um

The specification's floorplan section still gives the plan's figures.


Utilization
-----------

We computed utilization as ``scripts/check_floorplan.py`` does (every instance
over the core for a partition, the top's cells over the band's rows), on the
floorplan database (start of placement) and on the placed one.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Start of placement
     - After global placement
     - Target
   * - lane
     - 53.2%
     - 52.6%
     - 53% +- 2
   * - pivot
     - 52.6%
     - 52.6%
     - 52% +- 2
   * - top band
     - 50.3%
     - 52.9%
     - at most 70%

The top's band rises because timing-driven placement added buffers (38,552
standard cells before placement, 41,640 after). The lane falls a little because
its repair removed more buffers than it added (30,395 cells before, 29,254
after).


Placed timing
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 14 18 20

   * - Level
     - Mode
     - Corner
     - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - lane
     - func
     - SS
     - clk
     - -2.0
     - -3.2
     - 4
   * - lane
     - func
     - FF
     - clk
     - 118.6
     - 0
     - 0
   * - pivot
     - func
     - SS
     - clk
     - 98.9
     - 0
     - 0
   * - pivot
     - func
     - FF
     - clk
     - 183.5
     - 0
     - 0
   * - top
     - func
     - SS
     - clk
     - -588.4
     - -188,329.6
     - 1,968
   * - top
     - func
     - SS
     - axi_clk
     - 220.9
     - 0
     - 0
   * - top
     - func
     - FF
     - clk
     - -159.4
     - -3,649.7
     - 32
   * - top
     - func
     - FF
     - axi_clk
     - 578.0
     - 0
     - 0

In shift mode every level meets setup by more than 7.7 ns, except the top's
reset synchronizers, whose 500 ps maximum delay from ``rst_n`` and ``axi_rst_n``
is met by 443 ps. Hold was not reported. The flow's own metric
(``3_3_place_gp.json``, ideal clocks, test pins free) gives a worst hold of
-0.2 ps in the lane, -0.4 ps in the pivot partition and +2.6 ps at the top.

The lane's four failing endpoints start at ``rst_n``, whose partition budget
leaves 300 ps inside, and end on control flops of ``u_context`` after five
cells (worst -1.96 ps, then -0.53, -0.37 and -0.31 ps). The flow's own metric
gives the lane -68.2 ps instead, with the functional SDC and the test pins
left free. We have not traced which paths make the difference.


The top's failing paths
-----------------------

From the unit table in ``build/row_update_engine/timing_place.txt`` (setup at
SS, endpoints within 50 ps of failing, grouped by the unit that holds the
endpoint)::

   unit                       worst_ps under_50  worst_from               worst_endpoint
   u_event_counters             -588.4       39  port trace_ready         u_event_counters.trace_drops_count[20]$_SDFFE_PP0P_/D
   u_read_router                -415.0      265  port row_rdata_valid     u_read_router.row_rdata_ready$_SDFF_PN0_/D
   u_dispatch                   -249.7      955  u_dispatch               u_dispatch.g_index[11].entry_region[21]$_DFF_P_/D
   u_trace                      -221.4       48  port trace_ready         u_trace.trace_data[2]$_SDFFE_PN0P_/D
   u_write_packer               -211.6      552  port row_wr_ready        u_write_packer.g_lane[3].u_packer_lane.cmd_credit$_SDFF_PN0_/D
   u_pivot                      -159.9       51  u_pivot_control          u_pivot/fill_entry[15]
   u_completion                 -117.7       23  u_completion             u_completion.event_data[18]$_DFFE_PP_/D
   u_pivot_control              -115.6       14  u_pivot_control          u_pivot_control.queue_count[0]$_SDFF_PN0_/D
   u_read_request                -91.8      514  u_pivot_control          u_read_request.reader_local[8]$_DFFE_PP_/D
   u_fill_mux                    -31.1        3  u_pivot_control          u_fill_mux.entry_count[7]$_SDFFE_PN0P_/D

The worst paths fall into three groups:

- Input ports that drive logic without a register. ``trace_ready`` arrives at
  550 ps and runs through the trace-drop counter's increment logic (16 cells,
  arrival 1,528 ps against 940 ps required). ``row_rdata_valid`` feeds the read
  router's ready decision, and ``row_wr_ready`` the packers' credit returns, each
  with 350 ps of the cycle already spent outside.
- The dispatch's per-index address arithmetic, register to register within
  ``u_dispatch``, on 955 endpoints.
- The fill multiplexer path, from the pivot control's select registers through
  the multiplexer to the pivot partition's ``fill_`` pins, and the multiplexer's
  own entry counter.

No fix has been made yet. The port paths need a register between the port and
the logic, or logic that does not wait on the port in the same cycle, and the
dispatch arithmetic needs another pipeline stage or a narrower table.


Congestion
----------

The lane and the pivot partition placed without a routability problem (final
weighted congestion 1.009 and 0.946). The top did not reach the placer's target.
From ``build/row_update_engine/logs/asap7/row_update_engine/base/3_3_place_gp.log``::

   [INFO GPL-0048] Routing congestion (1.1523) lower than previous minimum (1.159). Updating minimum.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1005] Routability final weighted congestion: 1.7148
   [INFO GPL-1012] Total routability artificial inflation: 1436.14 (+20.16%)

The routability loop inflated the band's cells by 20% and went back to its least
congested snapshot (weighted congestion 1.15, total overflow 279.9, 2.67% of the
tiles overflowed). The 1.71 at the end comes after the last timing-driven
repair, which inserted 1,195 buffers on 744 nets. The band is full of inter-partition
wiring, as the specification's band estimate expects, and this run gives the
first measured sign that 28 um may be tight. A global route will settle it.


Scan and floorplan checks
-------------------------

An earlier lane placement failed ``supply/pins`` in ``scripts/check_floorplan.py``
(``2762 supply pins on no net of their kind, e.g. place3328/VDD``), because the
buffers that placement adds are on no supply net.
``flow/place/after_global_place.tcl`` now runs ``global_connect`` after placement.
On this run every item of the check passes at all three levels: utilization,
routing layers, pin sides and layers, macro orientation and keep-outs, supply
pins, and the scan chains (lane 2 x 2,194 flops, pivot partition 2 x 1,174, top
5,943 and 5,942 on ``clk`` and 110 on ``axi_clk``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``supply/pins`` in the lane
     - Earlier placement
     - This run
   * - supply pins on no net
     - 2,762
     - 0


Pictures
--------

Written by ``scripts/layout_picture.py`` from the placed databases. Cells are
coloured by the unit in their instance name. The top was synthesized flat, so
only its registers keep a unit name, and its other logic is grey.

.. image:: pictures/row_update_engine_place.png

.. image:: pictures/lane_place.png

.. image:: pictures/pivot_place.png


Not checked
-----------

- No clock tree, no global or detailed route, so no hold at the FF corner with
  real clocks, no insertion delay or skew, no routing overflow and no DRC.
- The top is timed through the partitions' Liberty views and not flat.
- Setup failures at the top are open (above), and so is the lane's -2 ps.
- The inputs are a working tree, not a commit (see the top of this record).
