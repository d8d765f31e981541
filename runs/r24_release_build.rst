=============================================
r24: release build of both outlines
=============================================

We ran ``make signoff`` in a fresh clone of ``fb493ab`` (tag ``v1.0.1``) with
an empty build folder, 8 threads for the lane, the top and the ceded revision
and 4 for the pivot partition. Unlike r23, the ceded build ran the strip edit
with its two repair rounds. The machine was quieter than in r23, so the
partitions took 3,003 s to their final views (r23 5,247 s) and the top 6,043 s
(r23 8,718 s).

Every item of the base passed, and the ceded build was killed by the kernel
40 minutes in::

    Out of memory: Killed process 32633 (openroad.bin) total-vm:25860924kB, anon-rss:25240100kB
    FAIL build_ceded (2394 s) build/own/signoff/build_ceded.log
    22 passed, 10 failed, 0 open

Cause and fix
-------------

Once the top's sign-off run had ended, the items ``flat_timing`` and
``clock_tree`` started together beside the ceded build, which was in its
detailed route. Each runs four ``sta`` sessions of 2.9 GB, and the route held
25 GB, against 47 GB on the machine. In r23 the ceded build had stopped before
these items began, so the case was never met.

The base's flat timing now waits for the ceded build, and each clock check
for its flat timing (``9987513``). This changes no stage of the flow, so we
updated the clone to that commit and ran ``make signoff`` again in the same
folder. Every stage of the three levels was up to date by the content of its
inputs and was not run again, the ceded revision was built, and every sign-off
run and own check ran again. The commits between ``fb493ab`` and ``9987513``
add the broadcast rounds of the top's ``corners`` test and change the sign-off
makefile and documents.

Databases
---------

Every final database equals the one it was compared with. The ``.odb`` files
have the same SHA-256, and the GDS files differ only in the date fields of
their library and structure headers (compared record by record)::

    lane   final.odb  348794da464d1198...  r23 (c71f211)             equal
    pivot  final.odb  889b6c531098c103...  r23 (c71f211)             equal
    top    final.odb  d5d51f6989d4eb3b...  r23 (c71f211)             equal
    ceded  final.odb  2cf624039c3c46ac...  r23 trial (6841eea)       equal

So the figures of the base are r22's and r23's, and those of the ceded
revision the r23 trial's, to the digit. The edit's log shows the same rounds::

    eco round 1: worst setup 16.8 ps, worst hold 5.5 ps, 3 slew violations, extracted
    eco round 1: 1082 nets routed again
    eco round 2: worst setup 15.8 ps, worst hold -2.1 ps, 0 slew violations, extracted
    eco round 2: 343 nets routed again
    eco round 3: worst setup 16.6 ps, worst hold 8.5 ps, 0 slew violations, extracted
    eco round 3: nothing left to repair

Results
-------

The second pass took 2 h 16 min, 5,550 s of it in the ceded build. Its
summary::

    PASS signoff_lane (527 s) build/own/signoff/signoff_lane.log
    PASS signoff_pivot (652 s) build/own/signoff/signoff_pivot.log
    PASS signoff_row_update_engine (2282 s) build/own/signoff/signoff_row_update_engine.log
    PASS build_ceded (5550 s) build/own/signoff/build_ceded.log
    PASS signoff_row_update_engine_ceded (1923 s) build/own/signoff/signoff_row_update_engine_ceded.log
    PASS flat_timing_ceded (145 s) build/own/signoff/flat_timing_ceded.log
    PASS clock_tree_ceded (294 s) build/own/signoff/clock_tree_ceded.log
    32 passed, 0 failed, 0 open

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Ceded revision
   * - Sign-off command
     - lane PASS (28), pivot PASS (28), top PASS (30)
     - PASS (31)
   * - Setup at SS, hold at FF (sign-off)
     - top +15.7 ps, +4.8 ps; lane +10.5, +8.6 ps; pivot +71.4, +6.3 ps
     - +16.9 ps, +8.5 ps
   * - Flat timing: setup at SS, hold at SS and FF
     - +20.6 ps, hold at FF +5.8 ps
     - +22.5 ps, 0.0 ps, +8.5 ps
   * - ``clk`` insertion at SS, skew
     - 592.5 ps, 59.3 ps at SS and 67.9 ps at FF
     - 590.5 ps, 59.3 ps at SS and 63.3 ps at FF
   * - IR over the levels (``scripts/ir``)
     - 12 rows within their limits
     - 12 rows within their limits
   * - Pins, empty strip, partitions, targets, scan shift
     - targets and scan pass
     - all pass (829 signal pins, 13 chains)
   * - RTL list, four-state reset, loop, ``holds``
     - pass
     - same RTL

The first pass's base items gave the same figures.

The layout pictures of both outlines, ``pictures/row_update_engine_r24_final.png``
and ``pictures/row_update_engine_ceded_r24_final.png``, are byte for byte those
of r22 and of the r23 trial.

Release runs and hand-off
-------------------------

``signoff run --release`` ran on the lane and the pivot partition after the
first pass, and on the top and the ceded revision after the second, each in
its own folder:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``signoff run --release``
   * - ``lane``
     - SIGNOFF PASS, 28 checks (760 s)
   * - ``pivot``
     - SIGNOFF PASS, 28 checks (527 s)
   * - ``row_update_engine``
     - SIGNOFF PASS, 30 checks (1,971 s)
   * - ``row_update_engine_ceded``
     - SIGNOFF PASS, 31 checks (2,539 s)

``make handoff`` then wrote all four folders from this build (386 s). Their
netlists and LEF views have the SHA-256 of those written in r23 and from the
edit's trial, and the SPEF files differ only in their date line.

Not run or open
---------------

- The second ``make signoff`` did not start from an empty folder. It reused
  the base's databases of the first, whose stages' inputs were unchanged.
- The first pass ran the top's bench without the broadcast rounds of the
  ``corners`` test, and the second with them.
- The ceded revision's flat hold at SS passes at 0.0 ps, and its worst lane
  input pin is at 149.9 ps against 150 ps, both without margin (r23).
- The bound pivots over the forwarding limit stay (design review H3 and H4).
