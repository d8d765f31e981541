=========================================
r07: the top on a 42 um band, routed clean
=========================================

The top was built again from the RTL of commit ``96e28a7``, against the same
routed partitions as r06, with the band raised from 28 to 42 um (die
530 x 176 um), the band's M6 straps at a 10.8 um pitch instead of 5.4 um, and
the partitions' clock pins on a symmetric spine. It ran at 8 threads with the
flow of commit ``9372c8b`` (the settings of that commit; its comment-only edits
to ``config.mk`` and ``top_pdn.tcl`` came after). It is the first top that
routes without violation, and it had a full ``signoff`` run.

.. image:: pictures/row_update_engine_band42_cts.png
   :width: 90%


Why the band grew
-----------------

In r06 the 28 um band left 13,442 overflows at global route, 13,362 of them on
M6, and the placer, which reads the same congestion, spread the band's logic
so far that placed setup was -303.5 ps. The specification had sized the band
for its 800 long east-west signals alone, on all of M4 and M6. The top's own
36,000 cells take M2 and much of M4 for their local wiring, so the band is now
sized on M6 and half of M4 (specification, section "Floorplan"), which gives
42 um. Doubling the M6 strap pitch in the band returns about 7% of M6 to the
signals.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06, 28 um band
     - r07, 42 um band
   * - band rows used after global placement
     - 52.0%
     - 33.8%
   * - placed setup at SS, ideal clocks (``clk``)
     - -303.5 ps, 650 endpoints
     - -34.3 ps, 2 endpoints
   * - placed setup at FF (``clk``)
     - +91.0 ps
     - +96.7 ps
   * - global route overflow
     - 13,442
     - 0
   * - global route wire length
     - 798,580 um
     - 642,183 um
   * - detailed route
     - 11,284 violations after 5 iterations, stopped
     - 0 violations after 6 iterations (33:52)

The two placed misses are ``scan_out[6]`` and ``scan_out[7]``, whose chains
leave ``u_lane3`` and cross the band to the west edge in the functional mode's
output budget. The shift mode has +389.9 ps at SS.


Clock spine
-----------

In r06 the spine was a chain from the southwest corner that passed each
partition in turn, so at global route ``u_lane3`` arrived 166 ps after
``u_lane0``. The spine is now a trunk to the pivot partition's pin and one
branch to the middle of each pair of lanes, with a tap under each pin, so every
lane has the same buffers and wire lengths. Before padding the lanes' registers
arrived within 1.4 ps of each other (``after_tree.tcl`` at SS, 516.0 to
517.4 ps). A flat reading of the tree's database (``scripts/clocks`` with
placement parasitics at the top and the partitions' final netlists and SPEF)
gave:

.. code-block:: text

   func slow clk     31076 registers  insertion 570.9 ps (limit 600)  skew 38.9 ps
   func fast clk     31076 registers  insertion 376.7 ps              skew 39.5 ps
   all clocks and levels: skew 38.9 ps (SS), 39.5 ps (FF), limit 100

The signoff run on the routed top measured 529.3 ps of mean ``clk`` arrival at
SS and 34.5 ps of skew, with the partitions timed through their views.


Routing and timing
------------------

After the tree the flow read -12.2 ps of setup at SS (4 endpoints) and positive
hold. At global route, with repair skipped there as in r06, setup at SS was
-74.1 ps (371 endpoints). Detailed routing converged in six iterations
(23,061, 3,614, 2,884, 148, 33, 0 violations). The hold ECO round then read
-121.9 ps of setup and -16.0 ps of hold with extracted parasitics, repaired
hold and routed 5,711 nets again to no violation. Extraction therefore read
setup about 48 ps worse than the global route's estimate on this design.

The worst path runs from ``u_lane3/out_fwd`` through the fill multiplexer's
capture logic to ``u_pivot/fill_entry``: 378 ps inside the lane's view, then
about 760 ps in the top, of which an AND2 driving the wire from the lane
(178 ps) and an OR3 driving the pivot partition's pin (132 ps) are the largest.
The next group are the lanes' outputs into ``u_dispatch`` and into the write
packers' clock-gate enables.


Sign-off
--------

``signoff run signoff/row_update_engine.toml`` (8 threads, 40 minutes with the
DRC deck on 191 windows) ended in SIGNOFF FAIL with 21 checks passed:

.. code-block:: text

   PASS  routing, drc (0 violations), lvs, placement, grid, power (16.2 mW),
         clocks, macros, equiv, rtl, bench, coverage, mutants, design, sdc, ...
   FAIL  slack        setup/func/SS -121.6 ps (610 of 24,345 endpoints),
                      output_setup/func/SS -69.0 ps (scan_out[7])
   FAIL  electrical   slew at SS on 80 pins, worst 471 ps (limit 320)
   FAIL  ir           VSS 2.96% (limit 2%)
   FAIL  structure    29 constant outputs and 64 unread inputs not listed
   FAIL  crossings    the shift-mode reset entry matched nothing
   FAIL  gatesim      the lanes' RTL assertion credit_limit fires from random
                      starts, as in the partitions' own runs
   FAIL  size         34,164 cells against 30,000
   FAIL  levels       run outside the tree that holds the partitions' runs
   ERROR record       no row for the top in runs/signoff.csv yet

Hold was +4.8 ps at SS and +1.8 ps at FF. The structure, crossings and ir items
were mended in the configuration (commit ``94d9c67``): the unread inputs and
constant outputs are listed with their reasons, the unused shift-mode reset
entry is gone, and the grid is now also fed by the bump rows on the die's south
and north edges (``scripts/power/sources.py``), which the earlier list left out.
On this layout the three checks then passed, with drops of 1.72% on VDD and
1.66% on VSS.

The next run (r08) repairs at global route with a setup margin that covers the
48 ps between the estimate and extraction, and its ECO round repairs slew and
setup as well as hold.
