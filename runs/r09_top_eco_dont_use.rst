==========================================
r09: the top's ECO round with dont-use set
==========================================

The route and final stages of r08 were run again from its tree's database with
``after_detail_route.tcl`` of commit ``ea6443a``, which sets the flow's
dont-use list before the ECO round repairs (8 threads). Nothing else changed,
and the stages up to global route reproduced r08 exactly. The full ``signoff``
run (``--record``, 12 threads, 26 minutes) ended in SIGNOFF OPEN: 23 checks
passed, and gatesim, size, ir, slack, electrical and levels are open on listed
items.

.. list-table::
   :header-rows: 1

   * - Figure (signoff, final)
     - r08
     - r09
   * - setup at SS
     - -133.3 ps, 123 endpoints, TNS -2.36 ns
     - -61.9 ps, 96 endpoints, TNS -1.31 ns
   * - setup at TT, FF
     - +28.3, +78.2 ps
     - +28.3, +78.3 ps
   * - hold at SS, FF
     - +4.7, +1.0 ps
     - +5.2, +2.7 ps
   * - functional output budget (scan_out[6])
     - -54.9 ps
     - -57.6 ps
   * - slew over 320 ps at SS
     - 31 pins, worst 920 ps
     - 37 pins, worst 368 ps
   * - capacitance over limit
     - 2 pins
     - none
   * - placed cells, area
     - 48,960, 7,898 um2
     - 48,991, 7,874 um2

The ECO round read -77.0 ps of setup and -9.0 ps of hold after extraction,
repaired them and routed 3,124 nets again to no violation. The worst path is
now logic depth, not a bad buffer: ``u_lane3/out_tag[0]`` leaves the lane's view
at 439 ps after its clock pin and passes 18 levels of the dispatch's
outstanding-count update before ``u_dispatch.outstanding[32]``. Closing it needs
either a register where the lanes' tags enter the dispatch, whose cost in merge
rate was seen in a scratch trial (0.9507 to 0.9484 at seed 1 with all lane
outputs registered), or a shallower count update.

Clocks over all levels were not measured again on this layout; the tree is the
same as r08's (611.9 ps of insertion at SS, 70.8 ps of skew). Flat timing across
the levels (``scripts/flat``) was not run.
