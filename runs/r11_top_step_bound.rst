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
the fast corner misses by up to 15.7 ps after the ECO round's repair. The
``signoff`` run of this layout, the flat timing, the clocks over all levels and
the scan shift on its netlists were started after the final stage and had not
finished at the last commit; they are not part of this record.

Of that ``signoff`` run, one finding had come in by the last commit: its
``gatesim`` check fails all 22 items. In every run of the synthesized netlist
from random starts 2 and 3, and in the final netlist's workload run from starts
1 and 2, the lanes' RTL assertion ``multiplier_latency`` (``lane_context.sv``,
in ``u_lane0``) fires: a multiplier result is seen at a cycle other than
``MULTIPLY_LATENCY`` after its operands. The partitions' own gatesim runs pass,
since there the lanes are netlists without assertions. The likely cause is
state of the multiplier's pipeline that reset does not clear and that the
assertion reads after reset has acted; this was not examined further.

