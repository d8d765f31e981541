=================================================
r27: release build with the HOLD sent from a register
=================================================

We ran ``make signoff`` in a fresh clone of ``4642509`` with an empty build
folder, 8 threads for the lane and the top and 4 for the pivot partition.
While the lane was still in its back end, the clone was fast-forwarded to
``7228129``, which registers the HOLD a cycle after its header (design review
C6). The two commits differ in ``rtl/dispatch.sv``, ``rtl/intake.sv``, a
testbench comment and documents. None of these is an input of a partition's
stages (``flow/synth/level_files.py`` lists neither file for the lane or the
pivot partition), and no item of ``make signoff`` had read them yet, so every
stage and item of the run is that of ``7228129``.

Partitions
----------

The partitions took 4,364 s to their final views and came out as in r26:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r26
     - Lane r27
     - Pivot r27
   * - Setup at SS
     - +16.6 ps
     - +16.6 ps
     - +71.4 ps
   * - Hold at FF
     - +11.0 ps
     - +11.0 ps
     - +6.3 ps
   * - Power
     - 33.7 mW
     - 33.7 mW
     - 19.5 mW
   * - Verdict
     - PASS, 28 checks
     - PASS, 28 checks (587 s)
     - PASS, 28 checks (795 s)

``make signoff``'s other items of the partitions and the RTL passed:
targets (place and final, both), ``scan_lane``, ``scan_pivot``, ``rtl_list``,
``fourstate``, ``forwarding_loop`` and ``holds``. The testbench figures in
both sign-off runs are those of the new RTL: ``bench_merge_rate`` 0.9503,
``bench_dependent_rate`` 0.4591.

Top: the HOLD path
------------------

In r26 the top missed setup by 70.5 ps at global route on 110 endpoints,
all of them the lanes' HOLD command registers behind ``desc_valid``. With the
HOLD registered, the paths from the descriptor port end at the intake's and
dispatch's own registers near the west edge. Before the tree, with ideal
clocks, the worst of them read +60.6 ps (``desc_valid`` into ``u_intake.base``)
on a trial placement with the partitions' placed views.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - r26 setup
     - r27 setup
     - r27 hold (SS / FF)
   * - After the tree
     - -70.5 ps
     - +8.3 ps
     - +6.2 / -0.1 ps
   * - Global route, after repair
     - -70.5 ps (110 endpoints)
     - +41.7 ps
     - +9.3 / +3.1 ps

Global routing had no overflow. The repair after placement set back 101
buffer chains (149 cells) onto their straight lines (r26: 159 chains, 248
cells).

Top: detailed route
-------------------

The extracted routes read far worse than the global route's estimate, as in
r22 to r26, and the route stage's two ECO rounds did not clear them::

    eco round 1: worst setup -53.7 ps, worst hold -13.1 ps, 382 slew violations, extracted
    eco round 2: worst setup -17.4 ps, worst hold 3.8 ps, 101 slew violations, extracted
    eco round 3: worst setup -19.5 ps, worst hold 8.5 ps, 26 slew violations, extracted
    eco round 3: violations left after 2 rounds

The first round's worst paths were the read router's ``memory_entry``
registers behind ``row_rdata_valid`` (-53.7 ps) and scan hops in the write
packer's FIFOs at FF (-13.1 ps). After the second round two endpoints were
left, ``u_read_request.request_address[19]`` (-19.5 ps) and ``[17]``
(-2.4 ps). The slew repair could not size up BUFx24 placement buffers, small
gates and partition outputs; it split ten nets behind new buffers. The route
stage took about 2 h 30 min, the top's build to its final database 11,740 s.
Its final stage read -19.5 ps at SS (2 endpoints) and hold +13.7 ps at SS and
+0.8 ps at FF.

We stopped ``make signoff`` in the top's sign-off run and the ceded build,
since neither could pass on that database.

Top: route ECO stage
--------------------

Routing the top again takes 2.5 hours, so we made the route stage's ECO
rounds a stage of their own on its routed database (``a3569dc``,
``flow/route_eco``, two rounds, without the clock padding that the route
stage had done). From the route stage's database it read the route stage's
last figures again, and then::

    eco round 1: worst setup -19.5 ps, worst hold 8.5 ps, 26 slew violations, extracted
    eco round 1: 291 nets routed again
    eco round 2: worst setup -15.5 ps, worst hold 9.6 ps, 1 slew violations, extracted
    eco round 2: 18 nets routed again
    eco round 3: worst setup -24.2 ps, worst hold 10.0 ps, 0 slew violations, extracted

The slew violations were cleared. Setup was left on the same two endpoints,
``request_address[19]`` (-24.2 ps) and ``[17]`` (-2.2 ps), and
``repair_timing`` found nothing more to do on them. The path launches from
lane 3's gated ``start_clk`` branch, whose five clock pads put its flop
78 ps later than the capture flop, and spends 98.2 ps in the wire from the
BUFx10 ``place10685`` (22 loads) to one far load and 84.2 ps in the wire from
the BUFx3 ``place12392``::

    905.16 v place10685/Y (BUFx10_ASAP7_75t_L)
     98.17 1003.33 v _51472_/B1 (OA22x2_ASAP7_75t_R)

A further stage, ``flow/route_fix``, puts a repeater halfway along the two
longest wires over 50 ps of each path still short of setup and routes the
changed nets again. On the route ECO stage's database it placed three::

    route_fix: _51472_/B1 behind route_fix_1 at 265.62 11.331 (98.17 ps of wire from place10685/Y)
    route_fix: _41377_/A behind route_fix_2 at 154.637 17.145 (84.20 ps of wire from place12392/Y)
    route_fix: _51523_/B1 behind route_fix_3 at 260.733 15.804 (95.60 ps of wire from place10685/Y)
    route_fix: 3 repeaters, 5 nets routed again

After the new routes were extracted::

    route_fix: after, worst setup -10.3 ps, worst hold 10.0 ps, 0 slew violations
    u_read_request.request_address[19]$_DFFE_PP_/D  1462.78 1473.12  -10.35 (VIOLATED)
    u_read_request.request_address[17]$_DFFE_PP_/D  1457.69 1463.93   -6.23 (VIOLATED)

The repeaters took 13.9 ps off ``[19]`` but added 4.0 ps to ``[17]``. The
top's final stage and every sign-off item of the top and the ceded revision
were not run on this database, since it still misses setup.

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - Setup
     - Hold (worst corner)
     - Slew pins
   * - Global route
     - +41.7 ps
     - +3.1 ps
     - 0
   * - Route stage, 2 rounds
     - -19.5 ps
     - +8.5 ps
     - 26
   * - Route ECO stage, 2 rounds
     - -24.2 ps
     - +10.0 ps
     - 0
   * - Route fix, 3 repeaters
     - -10.3 ps
     - +10.0 ps
     - 0

.. image:: pictures/row_update_engine_r27_route.png

The top's cells again fill the band from the west edge to the strip, as in
r26. The three repeaters stand at x = 155, 261 and 266 um, halfway along
their wires; where the failing path's other cells stand was not read.

Not done in this record
-----------------------

- The top's and the ceded revision's sign-off runs, own checks,
  ``--release`` runs and hand-off on this RTL.
- The five clock pads on lane 3's ``start_clk`` branch put the failing
  path's launch 78 ps after its capture. They come from the tree step's
  balancing on the placement estimate, and were not examined further. Taking
  some of them out, or padding the capture group instead, is the next thing
  to try on these two endpoints, with the hold of the flops behind that
  branch read at FF.
- The Murphi models were not run again. The HOLD still comes before the
  claim of its descriptor and keeps its order against HEADER and TARGET
  commands, which is what the message model checks; only its cycle moved.
