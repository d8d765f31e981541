=====================================
r08: the top rebuilt and signed off
=====================================

The top was rebuilt from synthesis with the flow of commit ``e62c96b`` (RTL of
``96e28a7``, 8 threads), which adds repair at global route with a 50 ps setup
margin and slew and setup repair to the ECO round after detailed routing. Its
full ``signoff`` run (``--record``, 8 threads, 40 minutes) used the
configuration of commit ``94d9c67``. The lane and the pivot partition had their
own full runs again on the same commit, with the same layouts as r05: SIGNOFF
OPEN for both (lane 26 checks passed, pivot 27).

.. image:: pictures/row_update_engine_r08_final.png
   :width: 90%


Flow figures
------------

Synthesis, floorplan and placement reproduced r07 exactly (placed setup at SS
-34.3 ps). The repair margins moved the later stages:

.. list-table::
   :header-rows: 1

   * - Stage, SS setup
     - r07
     - r08
   * - after the tree (flow)
     - -12.2 ps, 4 endpoints
     - -9.3 ps, 1 endpoint
   * - global route (flow)
     - -74.1 ps, 371 endpoints
     - -27.5 ps, 12 endpoints
   * - extracted after detailed routing
     - -121.9 ps
     - -77.0 ps
   * - final, signoff
     - -121.6 ps, 610 endpoints, TNS -20.9 ns
     - -133.3 ps, 123 endpoints, TNS -2.4 ns

Detailed routing converged to no violation in seven iterations. The ECO round
repaired 57 slew misses, 99 setup endpoints in part and 1,030 hold endpoints
(923 buffers), and routed 4,015 nets again to no violation.


What the ECO round did wrong
----------------------------

The worst path after the ECO is new:

.. code-block:: text

   u_read_router.load_entries[12]/QN   643.99
   _41246_/Y (INVx4)                    705.72
   place8594/Y (BUFx6f)                 763.65
   wire18593/Y (HB1xp67_ASAP7_75t_R)   1123.30   (359.65)
   place8593/Y (BUFx3)                 1342.66   (219.35)
   u_lane3/load_data[12]               1485.53
   slack                               -133.30

The detailed-route step of the flow sets no dont-use list, so ``repair_design``
in the ECO round used an ``HB1xp67``, a weak cell that the flow bars everywhere
else, as a wire buffer. The same cells give all the slew and capacitance misses
of the run. ``after_detail_route.tcl`` now sets the list before it repairs. The
fix was not in this run.


Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL row_update_engine: 23 passed; failed: gatesim, size, ir, slack,
   electrical; open: levels

   PASS  drc (0 violations on 191 windows), lvs, routing, placement, grid,
         structure, crossings, clocks, power, equiv, rtl, bench, coverage,
         mutants (29 of 30, 20 of 20), macros, sdc, exceptions, constrained
   FAIL  slack       setup/func/SS -133.3 ps (123 of 24,345 endpoints),
                     output_setup/func/SS -54.9 ps (scan_out[6], scan_out[7])
   FAIL  electrical  slew at SS over 320 ps on 31 pins, capacitance on 2 pins
   FAIL  ir          VDD 34.5% at u_pivot (253.98, 106.08), VSS 6.1% at u_lane1
   FAIL  gatesim     lanes' credit_limit assertion from random starts
   FAIL  size        34,164 cells against 30,000

Hold is +4.7 ps at SS and +1.0 ps at FF, setup at FF +78.2 ps, and the shift
mode +418.2 ps at SS. The mean ``clk`` arrival is 527.9 ps at SS with 36.1 ps of
skew, timed through the partitions' views. Power on the workload is 170.6 mW,
the partitions' own runs included.

The IR figures come from the partitions' power, which this run counted for the
first time because their own runs were in the same tree. The voltage file has a
single node for each partition, on M1 at its centre (``u_pivot,VDD,M1,253.98,
106.077``, 0.413 V), where the abstract has no wiring. The top's grid reaches
the partitions' M6 pins through 96 V6 cuts a rail for the pivot partition and
216 to 252 for a lane, so the drop is the partition's whole current entering
one node. This is listed as a ``tool:`` row. The figures that stand in are the
partitions' own drops (0.50% and 0.47%, r05) and the top's own cells with the
partitions' power left out (1.72% VDD, 1.66% VSS, on the r07 layout). That
stand-in leaves out the partitions' current in the top's M7 straps.


Clocks over all levels
----------------------

``scripts/clocks`` on the final layouts, with the sign-off SPEF of every level:

.. code-block:: text

   func slow  clk  31,076 registers  insertion 611.9 ps (limit 600)  skew 70.8 ps
   func fast  clk  31,076 registers  insertion 415.4 ps              skew 76.0 ps
   all clocks and levels: skew 70.8 ps (SS), 73.8 ps (TT), 80.3 ps (FF), limit 100
   axi_clk insertion 553.1 ps at SS (limit 700)

The lanes' registers arrive last, 570 to 612 ps at SS, against 533 to 571 ps
after the tree with placement parasitics (r07), so the spine and the lanes'
clock pins gained about 40 ps in routing. The top's registers arrive from 544
to 582 ps and the pivot partition's from 541 to 566 ps.


Not checked
-----------

- Flat timing across the levels (``scripts/flat``) was not run on r08.
- ``make signoff`` was not run end to end; every part of it ran by hand.
