=======================================================
r11: the top with global placement's step bound at 1.03
=======================================================

The top was built from synthesis with the flow of commit ``4c37ae6`` (8
threads), whose only change to the top against ``b0644ea`` is
``MAX_PLACE_STEP_COEF = 1.03`` in place of the flow's 1.05, with the timing-
driven repair that global placement keeps as before. It read the partitions of
r10. This is a trial build in its own build folder, not a ``make signoff``
run.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (old RTL)
     - r10, attempts 1 and 2 (same placement)
     - r11
   * - HPWL at the end of global placement
     - 424,700 um
     - 888,200 um (diverged)
     - 417,300 um
   * - slew violations found by the repair after placement
     - 1
     - 1,018
     - 5
   * - HPWL after detailed placement
     - 435,500 um
     - 879,300 um
     - 428,900 um
   * - setup at SS after the tree (flow)
     - -9.3 ps (r08)
     - -174.0 ps (attempt 1), -176.9 ps (2)
     - -3.3 ps, 2 endpoints
   * - global route wirelength
     - 642,388 um
     - 1,265,958 um
     - 639,820 um
   * - setup at SS after repair at global route (flow)
     - -27.5 ps (r08)
     - -116.3 ps
     - -2.2 ps, 1 endpoint (``scan_out[6]``)
   * - hold at FF after repair at global route (flow)
     - -9.8 ps (r07)
     - -20.8 ps
     - -7.3 ps, 3 endpoints

The smaller step lets the placer absorb the buffers of its second
timing-driven repair (at overflow 0.19) without the growth in HPWL that ended
the first attempt of r10.

Detailed routing and the ECO round
----------------------------------

Detailed routing began with 23,775 violations (r09: 23,443) and ended with
none. The ECO round then read -81.3 ps of setup and -20.0 ps of hold with
parasitics extracted from the routes, found 86 setup and 1,321 hold endpoints,
inserted 21 buffers for slew and 1,348 hold buffers, resized 36 cells, left
some setup endpoints unrepaired (RSZ-0062), and routed 4,271 nets again to no
violation. In r09 the same round read -77.0 ps of setup and -9.0 ps of hold and
inserted 954 hold buffers. Why the extracted hold here is 11 ps worse was not
looked into.

.. image:: pictures/row_update_engine_r11_final.png
   :width: 90%

The final stage wrote the GDS and timed the routed top one corner a session
with extracted parasitics (the flow's own report, not sign-off):

.. list-table::
   :header-rows: 1

   * - Corner
     - setup WNS
     - setup TNS
     - failing
     - hold WNS
   * - slow
     - -104.1 ps
     - -1,357.3 ps
     - 110
     - +0.6 ps
   * - typical
     - -13.8 ps
     - -17.4 ps
     - 2
     - -7.4 ps (1 endpoint)
   * - fast
     - +27.9 ps
     - 0
     - 0
     - -15.7 ps (3 endpoints)

The two worst setup endpoints at SS are ``scan_out[6]`` (-104.1 ps) and
``scan_out[7]`` (-84.7 ps), the scan outputs of ``u_lane3`` at the west edge;
the worst inside the top is ``u_dispatch.reserve_room`` (-37.9 ps). Hold at
the fast corner misses by up to 15.7 ps after the ECO round's repair.

Sign-off run and own checks
---------------------------

``signoff run signoff/row_update_engine.toml`` on this build (with the r10
partitions' sign-off runs beside it) ended in SIGNOFF FAIL with 23 checks
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - fail, 0 of 22: the lanes' RTL assertion ``multiplier_latency``
       (``lane_context.sv``, ``u_lane0``) fires at the second edge in every run
       of the synthesized netlist from random starts 2 and 3, and of the final
       netlist from starts 1 and 2
   * - slack
     - fail: setup at SS -37.9 ps inside (``u_lane3/out_tag[3]`` to
       ``u_dispatch.reserve_room``, 107 of 24,337 endpoints), -89.2 ps at
       ``scan_out[6]`` (output budget, 2 endpoints), -16.9 ps there at TT;
       hold -15.7 ps at FF and -7.4 ps at TT (``u_dispatch.issue_tag[0]`` into
       a ``g_list`` entry's scan input, and ``u_lane1/load_data[118]`` and
       ``[114]``, 3 endpoints)
   * - levels
     - fail: the pivot partition's r10 run says FAIL (its unread tag inputs)
   * - electrical
     - open: 82 pins over 320 ps at SS, worst 403 ps at ``place8188/A``, 3 at TT
   * - size
     - open: 34,527 logic cells against the bar of 30,000
   * - ir
     - open (``tool:`` row): VDD 35.3%, at the pivot partition's centre node
   * - power
     - 174.8 mW

The own checks on this layout, run with the r10 partitions:

- Scan shift: all 13 chains of the top and both chains of each partition
  pass.
- Clocks over all levels: ``clk`` insertion 590.2 ps at SS (limit 600),
  479.6 ps at TT and 421.7 ps at FF; skew 87.5, 93.4 and 101.1 ps (limit 100).
  The check fails on the skew at FF in both modes, between a write packer's
  register (320.6 ps) and a lane's (421.7 ps).
- Flat timing: functional setup at SS -66.5 ps on 163 endpoints; hold at FF
  -15.7 ps on 27 endpoints, of which the lanes' inputs from the top read up to
  -11.1 ps (``u_lane1/load_data[118]``, -8.4 ps through the lane's view).

Cause and next steps
--------------------

- The gatesim failure is the assertions' reset guard. From a random start the
  reset synchronizer and the partition registers can pass a reset pulse of one
  to three edges before the port's reset arrives, too short to clear the
  multiplier's pipeline, whose valid stages have no reset. The RTL bench fails
  the same way with ``+verilator+rand+reset+2`` (starts 4, 7, 9, 10 and 11 of
  12). The guard now waits for four edges of reset in a row.
- ``u_lane3``'s scan ports cross the band as functional paths to the west
  edge. The top now passes the partitions' scan ports through AND gates with
  ``scan_en``.
- The slew misses are BUFx2 and BUFx3 placement buffers and small inverters
  on the band's long nets. The ECO round upsizes their drivers from the
  extracted parasitics; on this database that cleared all 82 pins.
- The hold misses left by the ECO round call for a second round, and the
  lanes' inputs for 6 ps more margin than the views show.
