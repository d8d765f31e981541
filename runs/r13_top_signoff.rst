====================================================================
r13: the top with gated scan ports, slew upsizing and two ECO rounds
====================================================================

The top was built from synthesis at commit ``2a7fce9`` (8 threads) on r12's
partitions, in the same fresh clone and build folder, by ``make
final-row_update_engine``. Against r11 it has:

- the partitions' scan ports behind AND gates with ``scan_en``, which the flow
  times at the shift period, like ``scan_en`` and ``test_mode``
- in each ECO round, the drivers of pins over the slew limit two sizes up, read
  from the extracted routes
- two ECO rounds in place of one
- 6 ps more hold uncertainty at the partitions' clock pins in the ECO rounds
- the RTL of r12 (reset guard, no tag inputs on the pivot partition)

.. image:: pictures/row_update_engine_r13_final.png
   :width: 90%

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - HPWL at the end of global placement
     - 417,300 um
     - 419,400 um
   * - HPWL after detailed placement
     - 438,800 um
     - 440,800 um
   * - setup at SS after the tree (flow)
     - -3.3 ps, 2 endpoints
     - +49.8 ps
   * - hold at SS and FF after the tree (flow)
     - 2.2 ps (FF)
     - +8.0 and +2.3 ps
   * - setup at SS after repair at global route (flow)
     - -2.2 ps
     - +49.6 ps
   * - hold at FF after repair at global route (flow)
     - -7.3 ps
     - +3.6 ps
   * - global route wirelength, overflow
     - 639,820 um, 0
     - 643,756 um, 0
   * - detailed route violations, first pass to last
     - 23,775 to 0
     - 23,911 to 0

The ECO rounds, each on parasitics extracted from the detailed routes:

.. list-table::
   :header-rows: 1

   * - Round
     - read setup, hold
     - slew pins
     - drivers upsized
     - setup repair
     - hold buffers
     - nets routed again
   * - 1
     - -38.0, -18.5 ps
     - 117
     - 113
     - to +15.4 ps
     - 1,088
     - 3,327
   * - 2
     - -66.7, -9.7 ps
     - 43
     - 20
     - to +13.3 ps
     - 155
     - 565

The second round's -66.7 ps (u_completion, 188 endpoints) came from the first
round's re-route and was mended by four resized cells and two pin swaps. The
route stage took 1 hour 37 minutes, of which the two rounds took about 60.

The flow's final timing, one corner a session with parasitics extracted for
that corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup WNS
     - setup TNS
     - failing
     - hold WNS
   * - slow
     - -15.9 ps
     - -81.7 ps
     - 11
     - -1.8 ps (1 endpoint)
   * - typical
     - +179.7 ps
     - 0
     - 0
     - +2.5 ps
   * - fast
     - +226.1 ps
     - 0
     - 0
     - -6.5 ps (95 endpoints)

The setup misses run from ``u_lane0``'s ``out_valid`` through the fill
multiplexer to the pivot partition's ``fill_entry`` and ``fill_valid``, behind
placement buffers of 100 to 110 ps on the band's long nets. The hold misses at
FF are ``row_rdata_data`` inputs into the read router's ``load_entries``. The
ECO rounds time the slow and the fast corner with one extraction, which read
them as met.

Sign-off
--------

``signoff run signoff/row_update_engine.toml --record -j 8`` on this build
(r12's partitions beside it) ended in SIGNOFF FAIL with 25 checks passed, among
them drc, lvs, routing, gatesim (24 of 24), mutants, equiv, structure,
crossings, bench, coverage and levels. It wrote the top's rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r13
   * - slack, setup at SS
     - -37.9 ps inside, -89.2 ps at ``scan_out[6]``
     - -15.9 ps, 11 endpoints (``u_lane0/out_valid`` to ``u_pivot/fill_entry[5]``)
   * - slack, setup at TT and FF
     - -16.9 ps (``scan_out[6]``), +27.2 ps
     - +182.0, +231.6 ps
   * - slack, hold at SS, TT, FF
     - +0.6, -7.4, -15.7 ps
     - +4.5, +4.0, -0.8 ps (5 ``row_rdata_data`` inputs)
   * - electrical
     - 82 pins over 320 ps at SS, worst 403 ps
     - 19 pins, worst 330.8 ps at SS and 331.4 ps at FF
   * - gatesim
     - 0 of 22
     - 24 of 24
   * - levels
     - fail (pivot partition)
     - pass
   * - ir
     - VDD 35.3%
     - VDD 35.2%, VSS 6.2% (``tool:`` row)
   * - size (logic cells)
     - 34,527
     - 34,447
   * - power
     - 174.8 mW
     - 174.9 mW
   * - clock latency (mean), skew
     -
     - 516.5 ps, 50.9 ps

The run failed on slack, whose pending rows still described r09 and its
scan-output row no longer had anything under it. The rows now carry r13's
figures, and the hold misses at FF have rows of their own.

The worst slew misses are at the D pins of one write packer's FIFO, on a net
of 13 loads that a BUFx10 placement buffer drives (``net9314``), where the
wire's resistance sets the slew and a larger driver no longer helps; the net
needs splitting, which repair_design would do if it saw the wire load. The
setup and hold misses call for a third ECO round, or an ECO stage on the routed
database that reads one extraction per corner; neither was run.

``make signoff``
----------------

``make signoff`` then ran on the same clone and build folder at commit
``b6ab0cf``, with the pending rows above. Its build steps took 1 to 3 seconds,
since every stage of every level was current by content. Its ``signoff`` runs
gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - lane
     - SIGNOFF PASS
     - 620 s
   * - pivot
     - SIGNOFF PASS
     - 785 s
   * - row_update_engine
     - SIGNOFF OPEN, 26 passed; open: size, ir, slack, electrical
     - 2,292 s

Its summary read 13 passed, 6 failed and 1 open. Three of the failures were
the own checks' blindness to the new ``scan_en`` gates: the top's scan shift
had no model for the AND2 cells on the shift path, and the floorplan check
found ``scan_in[0]`` to ``[9]`` on no chain, on both the placed and the final
database. With commit ``d1c5028`` both follow the gates, and ``make
signoff-checks`` ran again on the same build:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - RTL list, four-state reset, forwarding loop
     - pass
   * - floorplan and targets, lane and top (placed and final), pivot (final)
     - pass; SLVT lane 25.7%, pivot 2.5%, top 12.2%; utilization lane 52.1%,
       pivot 52.3%, top band 33.9%; channels 8 um
   * - floorplan and targets, pivot (placed)
     - fail: one cell (``u_staging.u_buffer0/place989``) in a macro keep-out
       before detailed placement, as in r10; the final database is clean
   * - scan shift, lane, pivot and top
     - pass; the top's 13 chains shifted in 16,776 cycles
   * - flat timing
     - fail: functional setup at SS -60.7 ps on 48 endpoints (TNS -891.8 ps),
       from the lanes' ``u_fill_insert.out_valid`` through the fill
       multiplexer to the pivot partition's forward register; hold +10.4 ps at
       SS and +3.4 ps at FF; the shift mode passes
   * - clocks over all levels
     - fail: ``clk`` insertion 609.7 ps at SS (limit 600), at ``u_lane1``'s
       registers; skew 96.6, 104.4 and 113.5 ps at SS, TT and FF (limit 100),
       between ``u_control_regs.row_base[18]`` and the lanes' registers;
       ``axi_clk`` 518.4 ps

Flat timing reads the lanes' paths into the pivot partition 45 ps worse than
sign-off does through the views, so the views are optimistic at the pivot
partition's fill inputs; this was not examined further. The clocks reach the
lanes' registers last, as in r08 and r11, and the top's control registers
first; their skew over the limit at TT and FF is new with this tree.

With the sign-off runs of ``make signoff``, 16 items passed, the top's
sign-off is open, and three own checks fail, each on a miss listed in
``signoff/pending``.

RTL freeze is declared with this run, at an outline of 530 x 176 um
(93,280 um2).
