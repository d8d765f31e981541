=====================================================================
r14: the top with ECO rounds timed to the end, and the clock and view findings
=====================================================================

The build machine was new, so the session began with a release build: a fresh
clone of ``05c5ba3`` with an empty build folder ran ``make signoff``. Its lane
and pivot partition and its top up to the final stage came out identical to r12
and r13 (the same flow timing at every stage, the same final timing at every
corner), and the own clock and flat timing checks on that top, run on the
flow's parasitics, gave r13's figures to the tenth of a picosecond. The build
was stopped after the top's final stage.

The top was then built again from its clock tree at commit ``ac28f58`` (8
threads), on the release build's partitions and placement, copied into another
build folder. The only change is in the ECO rounds at the end of the route
stage:

- every round starts with an extraction, and one more extraction times the
  routes of the last round, which r13 never did
- up to three rounds, with setup and hold margins of 20 and 10 ps (10 and 5 ps
  in r13)
- the farther half of a net's loads moves behind a new buffer where a pin stays
  over the slew limit behind one of the largest buffers

.. image:: pictures/row_update_engine_r14_final.png
   :width: 90%

ECO rounds
----------

The tree, global route and first detailed route are those of r13 (setup at SS
+49.6 ps at global route, 643,756 um, no overflow, 23,911 violations in the
first pass to none).

.. list-table::
   :header-rows: 1

   * - Round
     - read setup, hold
     - slew pins
     - drivers upsized
     - hold buffers
     - nets routed again
   * - 1
     - -38.0, -18.5 ps
     - 117
     - 113
     - 4,444
     - 12,480
   * - 2
     - -36.9, -8.3 ps
     - 40
     - 23
     - 264
     - 1,193
   * - 3
     - -8.9, +4.6 ps
     - 9
     - 8
     - 63
     - 392
   * - last extraction
     - -18.3, +8.7 ps
     - 3
     -
     -
     -

No net met the split rule in any round, because the wire-limited net of r13
did not return. Each round's setup repair reached its margin (+20.1, +20.1 and
+22.2 ps), and each round's routes took most of it back: the third round's 392
nets moved ``u_read_request.queue_count[1]`` from +22.2 to -18.3 ps. The wider
hold margin took four times r13's hold buffers in the first round, whose
routing then needed 20 iterations, two of them (at 43 and 27 violations) of 10
to 12 minutes on one thread. The route stage took 3 hours 5 minutes, of
which the detailed routes and ECO rounds took 2 hours 57 minutes.

The flow's final timing, one corner a session:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup WNS (r13)
     - setup WNS (r14)
     - hold WNS (r13)
     - hold WNS (r14)
   * - slow
     - -15.9 ps, 11 endpoints
     - -18.3 ps, 11 endpoints
     - -1.8 ps
     - +5.1 ps
   * - typical
     - +179.7 ps
     - +180.9 ps
     - +2.5 ps
     - +10.6 ps
   * - fast
     - +226.1 ps
     - +225.8 ps
     - -6.5 ps, 95 endpoints
     - -2.8 ps, 59 endpoints

The flow's fast corner reads hold on ``row_rdata_data`` inputs into the read
router 6 ps worse than sign-off does. The port budgets count from the register
nearest the mean clock arrival, and that register is chosen with all corners
loaded in the ECO rounds and sign-off's sessions but with one in the final
report.

Sign-off
--------

Both partitions passed sign-off again on this machine (SIGNOFF PASS, 28
checks each, with r12's figures to the last digit). The top's run (``signoff
run signoff/row_update_engine.toml --record -j 8``) ended in SIGNOFF FAIL with 22
checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r14
   * - slack, setup at SS
     - -15.9 ps, 11 endpoints
     - -18.3 ps, 11 endpoints (``u_lane3/out_tag[3]`` to
       ``u_read_request.queue_count[1]``)
   * - slack, hold (worst corner)
     - -0.8 ps at FF, 5 endpoints
     - +3.1 ps, pass in both modes
   * - electrical
     - 19 pins over 320 ps, worst 331.4 ps
     - 3 pins at SS and TT, 1 at FF, worst 330.7 ps at SS
   * - ir
     - VDD 35.2% (``tool:`` row)
     - pass, VDD 1.89%, VSS 1.78% (partitions' runs absent, see below)
   * - power
     - 174.9 mW
     - 16.8 mW (the same), 175.0 mW with the partitions' runs present
   * - routing
     - pass
     - fail: 25,934 markers, 15,560 of them minimum area on M2
   * - lvs, drc
     - pass
     - fail: 15 wires missing from the GDS, and deck markers
       (40,983 on 191 of 954 windows, 36,613 of them V1.M2.EN.2)
   * - levels
     - pass
     - fail: the partitions' runs had been emptied by the stopped ``make
       signoff``

The routing, LVS and DRC failures have one cause. The router's patches (the
short M2 to M6 shapes that it adds for minimum area and via enclosure) are
kept in the database as part of each wire, and ``extract_parasitics`` drops
them. ``signoff``'s routing check says so (``no wire has a patch``). In r13 each
ECO round's extraction was followed by its own detailed route, which wrote
every patch back; in r14 the extraction that times the last round's routes
came after the last detailed route. ``after_detail_route.tcl`` now runs the
router once more where an extraction is the last step (commit ``a1f750a``). A
trial in one session on the pivot partition's globally routed database
counted the patch shapes in the DEF:

.. list-table::
   :header-rows: 1

   * - Step
     - patch shapes
   * - detailed route
     - 21,620
   * - ``extract_parasitics``
     - 197
   * - a second detailed route (392 s on 4 threads)
     - 21,620

The top was not rebuilt with that change.

This run's IR check passed, with a note that the partitions' power is only
what their Liberty views and ``power.macro_mw`` state: the stopped ``make
signoff`` had emptied the partitions' sign-off folders, so the check found no
run of theirs and read the top's own cells (1.89%, as r07's 1.72%) and the top's
own power (16.8 mW). The IR pending row was taken out on that reading.

The partitions' runs were then repeated (SIGNOFF PASS, 28 checks each) and the
top's run started again beside them, with the pending rows for routing, LVS
and DRC added. It ended in SIGNOFF FAIL on levels alone, because it read the
partitions' folders while their runs were emptying them; ``--only levels``
afterwards passed. A third full run, with the partitions' runs in place, read
the IR drop with their power at VDD 35.2% and VSS 6.2%, the same node at the
pivot partition's centre as in r08 to r13. It ended in SIGNOFF FAIL with 22
checks passed, failing on ir alone, whose row had been taken out, and open on
size, routing, DRC, LVS, slack and electrical. The ``tool:`` row is back in ``signoff/pending``, and a run of
ir, power and levels alone (``--out build/signoff_ir``) then read ir as open on
that row, the block's power at 175.0 mW and levels as passed (SIGNOFF PARTIAL).

The size check reads 34,447 logic cells against 30,000, unchanged from r13.

Own checks
----------

``make signoff-checks`` on this build:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - RTL list, four-state reset, forwarding loop
     - pass
   * - floorplan and targets, all levels placed and final but the pivot
       partition's placed database
     - pass; top SLVT 11.4%, band utilization 33.9% at placement
   * - floorplan and targets, pivot (placed)
     - fail: one cell in a macro keep-out before detailed placement, as in
       r12
   * - scan shift, lane, pivot and top
     - pass
   * - flat timing
     - fail: functional setup at SS -39.8 ps on 53 endpoints (r13: -60.7 ps
       on 48), from the lanes' ``u_fill_insert.out_valid`` to the pivot
       partition's ``u_forward``; hold +17.9 ps at SS and +6.5 ps at FF
   * - clocks over all levels
     - fail: ``clk`` insertion 611.9 ps at SS, skew 98.9, 106.5 and 115.6 ps
       at SS, TT and FF

Clocks over all levels
----------------------

The top's tree is balanced in ``after_tree.tcl`` on placement parasitics, with
the clock wires estimated at M5's resistance of 19 ohm/um (``CLOCK_WIRE_LAYER``).
The spine runs east and west along the band, and global routing puts its long
runs on M4 and M6 (at ``clock_spine_net_10019``, 94 um of M4, 72 um of M5 and
67 um of M6). On the routed database with extracted parasitics the mean clock
arrival at ``u_lane0/clk`` is 356.5 ps at SS, where the balancing read 292 ps.
The lanes' registers therefore arrive about 64 ps after the target that the
top's own registers and ``axi_clk`` were padded to, and by the clock check of
the release build at FF:

.. list-table::
   :header-rows: 1

   * - Registers
     - late arrival at SS
     - late arrival at FF
   * - ``axi_clk`` (top)
     - 513.1 to 518.4 ps
     - 315.3 to 321.2 ps
   * - ``clk``, top
     - 528.1 to 582.6 ps
     - 339.5 to 373.7 ps
   * - ``u_pivot``
     - 525.2 to 554.0 ps
     - 349.2 to 363.6 ps
   * - lanes
     - 557.3 to 609.7 ps
     - 386.6 to 428.8 ps

The fix is a tree built for the routed spine: the spine estimated with the
resistance that extraction gives its layers (the platform's clock estimate of
51 ohm/um read 376.5 ps at ``u_lane0/clk`` on the placed database, within 20 ps
of the extracted figure), and a spine fast enough that the lanes stay under
600 ps, with a wider rule on its nets. It needs the top's clock tree and
everything after it built again, and was not run.

Flat timing and the partitions' views
-------------------------------------

The views are written from an SDC without input drivers, so every input of a
partition is characterised at an ideal edge, and the setup and hold arcs are
single values. At the top the fill inputs of the pivot partition see slews of
up to about 100 ps at the placed stage and more after routing. The pivot
partition's final database, with its view written again at SS:

.. list-table::
   :header-rows: 1

   * - Input slew in the view's session
     - setup arc of ``fill_entry[5]``, rise
     - fall
   * - 0 ps (the views of r12)
     - -34.9 ps
     - -50.1 ps
   * - 150 ps
     - -11.3 ps
     - -20.0 ps

That difference, 24 to 30 ps for a 150 ps edge, is most of the 45 ps by which
flat timing reads the lanes' paths into the pivot partition worse than
sign-off through the views. The fix is views characterised at the input slew
that the top guarantees, with that slew given to the top as a limit at the
partitions' inputs; it changes the views and so the whole top, and was not
run.

Hand-off views
--------------

``make handoff`` ran on this build for all three levels (4 threads, about 4
minutes for the top, from its SPEF to its manifest), and wrote GDS, LEF, the
three Liberty views, netlist, SPEF and the two mode SDCs of each level into
``build/handoff``.

What was not run
----------------

- ``make signoff`` was not run through on this build. Its build step ran (every
  partition stage current by content, the top from its clock tree), and it was
  stopped when it began the partitions' sign-off runs again, which had been
  started by hand while the top was routing. The top's sign-off run and
  ``make signoff-checks`` were then started by hand.
- The fixes above for the clocks and the flat timing, and a fresh-session ECO
  on the routed database (a trial on the pivot partition's routed database
  stopped in detailed routing with DRT-0206 after a first iteration of 294,359
  violations, and was not pursued).
