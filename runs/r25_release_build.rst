=============================================
r25: release build of the RTL mends
=============================================

We ran ``make signoff`` in a fresh clone of ``ad02b9e`` with an empty build
folder, 8 threads for the lane, the top and the ceded revision and 4 for the
pivot partition. ``ad02b9e`` is release 1.0.2 with three RTL mends and the
four-state check's ``pmuxtree``:

- Bound holds. A HOLD carries the tag of the descriptor before its own, and a
  lane keeps a row of that descriptor held, in its slot or in a planned pass,
  until the row's CAPTURE. The lane keeps the newest HOLD, so that a TARGET
  command of that descriptor which names the row arrives held. A rejected
  packet sends a RELEASE, and no header is taken while a HOLD waits for a
  lane's port.
- Intake takes ``ENABLE`` as 0 from the synchronized ``axi_clk`` reset, an
  ``axi_clk`` cycle before the reset clears ``CONTROL`` and ``ROW_BASE``.
- The pivot control's ``c_done`` and ``m_done`` are qualified by
  ``capture_valid`` and ``memory_valid``.

The machine was shared with testbench, coverage, protocol model and CI runs
for the first two hours, and the partitions took 7,935 s to their final views
(r24 3,003 s).

Before the build
----------------

The four-state check with ``pmuxtree`` fails on release 1.0.2's RTL, as it
should::

    FOURSTATE X row_rreq_valid unknown at 291 samples, clk edges 332 to 622
    FOURSTATE descriptor not done after 4000 cycles
    FOURSTATE STATUS is 0000000X after the descriptor
    FOURSTATE FAIL row_update_engine: 29096 errors

The first unknown register is the pivot control's ``fill_pending`` at 321.5 ns,
through ``done_here`` from ``c_done``. Qualifying only the default branch of the
capture phase's case left the same failure, since the other branches read
``capture_end``. With the done terms qualified as a whole, all three levels
pass.

On a Verilator build of the bench with the case monitor, 29 runs (the
sign-off list, throttle 1 to 8, forward and protocol 1, 2, 4 and 5, holds 21
and 22) pass at ``ad02b9e``, with 584 bound pivots, 573 direct, 11 stored
behind a continuation and none from memory. At ``+test=throttle +seed=4``
(design review H4) all 14 bound pivots are direct. The lane bench's
``capture_hold`` run, extended with bound holds, failed until planned passes
took the bound hold::

    BENCH FAIL at cycle 1073: held row 3336e leaves 88 cycles before its hold ends

The top's mutant draw gives the same result as on release 1.0.2 (28 caught, 1
hung, 26 survived; control 19 caught, 1 equivalent, 1 hung).

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r24
     - Lane r25
     - Pivot r24
     - Pivot r25
   * - Cells at synthesis
     - 28,404
     - 29,362
     - 12,265
     - 12,265
   * - Setup at SS
     - +10.5 ps
     - +8.5 ps
     - +71.4 ps
     - +71.4 ps
   * - Hold at FF
     - +8.6 ps
     - +6.8 ps
     - +6.3 ps
     - +6.3 ps
   * - Power
     - 33.5 mW
     - 33.7 mW
     - 19.5 mW
     - 19.5 mW
   * - Verdict
     - PASS
     - FAIL (mutants, record)
     - PASS
     - PASS, 28 checks

The lane's route stage took one ECO round::

    eco round 1: worst setup 2.6 ps, worst hold 6.8 ps, 0 slew violations, extracted
    eco round 1: 30 nets routed again
    eco round 2: worst setup 7.9 ps, worst hold 6.8 ps, 0 slew violations, extracted

The lane's sign-off run failed on two items::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
    fail synth_cells: 29362, recorded as 28404 (within 568)

The cell count grew by 958 (3.4%). ``signoff run signoff/lane.toml --only
size --record`` wrote the new count to ``runs/signoff.csv``. The mutant draw
follows the RTL's text, so the lane's draw changed. Its survivors are the listed
3 and 6, and four in the new hold logic, which the lane's list does not show
at the top's ports:

- 13, ``!bound`` inverted in a planned pass's hold: a bound hold ends with the
  timer and an older row's hold waits for its CAPTURE.
- 21, the slot timer's end compare inverted.
- 29, a planned pass takes its bound flag from the other pair.
- control 110, a bit of the slot timer's decrement stuck at 0.

The lane's setup and hold margins are 2.0 ps and 1.8 ps below release 1.0.2's.
Setup is 1.5 ps under the route stage's margin of 10 ps, which took one ECO
round.

Not done in this record
-----------------------

The top's route stage failed (see Top), so the top and the ceded revision
have no sign-off run, no own checks and no ``--release`` run. No hand-off was
written.

Lane mutants after the build
----------------------------

``hold_timer`` (a row of an older descriptor keeps its timed hold until a
CAPTURE within ``HOLD_CYCLES``) joined the lane's list. The lane's draw at
``df3dc5e`` then catches 26 of 30 and 20 of 20 in control logic (PASS),
with survivors 3, 6, 13 and 29. ``planned_hold`` (a bound row that is a
planned, unstarted pass when its HOLD arrives, captured more than
``HOLD_CYCLES`` later) fails on hand-made copies with 13 (5 errors) and 29
(2 errors) and passes on the RTL. With both in the list, the lane's draw at
``1fa5b02`` catches 28 of 30 (93.3%) and 20 of 20, with survivors 3 and 6 as
in release 1.0.2.

``signoff run signoff/lane.toml`` on r25's lane at ``cc430ff`` (``hold_timer``
in the list, before ``planned_hold``, with the recorded cell count) gives::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

The top's global route timed ``trace_data[17]`` at -280.9 ps, its last buffer
driving the port through 407 ps, and its route stage's first ECO round
reported::

    eco round 1: worst setup -338.4 ps, worst hold -23.0 ps, 373 slew violations, extracted
    trace_data[17] (output)              1073.40 1411.85 -338.44 (VIOLATED)
    trace_data[21] (output)              1073.40 1315.08 -241.68 (VIOLATED)
    u_dispatch.cmd_aligned[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1486.83 1652.89 -166.06 (VIOLATED)

r22's first round read -8.4 ps, -10.1 ps and 9 slew violations. In the
top's ``cts.odb`` the buffers that drive ``trace_data[17]`` and
``trace_data[21]`` (``wire2979``, ``wire2969``, BUFx24) stand at x = 2.5 um
and 4.3 um, at the die's west edge, while their pins are on the east edge at
x = 529.6 um and the trace unit's 266 cells lie between x = 29.8 um and
347.7 um. ``trace_data[0]``'s buffer stands at x = 380.3 um. So the port
buffers of some trace outputs were placed across the die. They stand there
already in ``place.odb`` (x = 1.2 um and 3.0 um), so the placement stage put
them there. The band's rows end at the ceded strip's edge (x = 508.8 um,
``top_partitions.tcl``), so no port buffer can sit next to a trace pin, and the
nearest free sites decide where it goes. Why two of them went to the far west
edge on this netlist, and what else the 373 slew violations hold, was not
found before this record was written.

The route stage then stopped in the first round's slew repair, after 10,719 s
of ``build_top``::

    slew: u_lane0 (lane) has no larger buffer or inverter size, left to repair_design
    slew: place13566 (BUFx24_ASAP7_75t_L) has no larger buffer or inverter size, left to repair_design
    Error: detail_route.tcl, 73 invalid command name "NULL"

``upsize_slew_drivers`` (``flow/route/after_detail_route.tcl``) takes each
driver that ``slew_violator_drivers`` names as an instance, and one of the
names was not an instance of the block. The round had never met such a driver
before. The top has no route database, so the ceded revision was not built
and the sign-off items of both top-level outlines were not run. A change to
``flow/route`` is an input of every level's route stage, so mending the
script reruns the partitions' routes as well.
