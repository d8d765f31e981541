=============================================
r26: release build with the top's stray buffer chains set back
=============================================

We ran ``make signoff`` in a fresh clone of ``91463fd`` with an empty build
folder, 8 threads for the lane and the top and 4 for the pivot partition.
``91463fd`` is r25's commit ``ad02b9e`` (the three RTL mends) with three flow
changes made for r25's failures:

- The top's repair after placement first sets back every chain of buffers
  and inverters whose wire is more than 50 um longer than the straight line
  between the pins it joins (``flow/row_update_engine/before_resize.tcl``,
  ``STRAY_BUFFER_DETOUR``).
- The route stage's slew repair looks a driver up by the timer's name and
  without escapes, and leaves a name that neither finds to ``repair_design``
  (r25 stopped on such a name).
- The lane's route ECO repairs to 16 ps of setup and 11 ps of hold, in up to
  two rounds (r25: 10 ps and 5 ps in one round).

The partitions took 4,379 s to their final views, and the top's route stage
took 2 h 30 min. The top ended its route stage with setup missed, so we
stopped ``make signoff`` in the top's final stage, at 08:25, 4 h 47 min after
its start. The top's final database, the ceded revision and their sign-off
items were therefore not made.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r22 to r24 (1.0.2)
     - Lane r25
     - Lane r26
     - Pivot r26
   * - Cells at synthesis
     - 28,404
     - 29,362
     - 29,362
     - 12,265
   * - Setup at SS
     - +10.5 ps
     - +8.5 ps
     - +16.6 ps
     - +71.4 ps
   * - Hold at FF
     - +8.6 ps
     - +6.8 ps
     - +11.0 ps
     - +6.3 ps
   * - Power
     - 33.5 mW
     - 33.7 mW
     - 33.7 mW
     - 19.5 mW
   * - Verdict
     - PASS
     - PASS at ``cc430ff``
     - PASS, 28 checks
     - PASS, 28 checks

The lane's first ECO round started where r25's did, and one round met both
new margins::

    eco round 1: worst setup 2.6 ps, worst hold 6.8 ps, 0 slew violations, extracted
    eco round 1: 53 nets routed again
    eco round 2: worst setup 17.0 ps, worst hold 11.0 ps, 0 slew violations, extracted
    eco round 2: nothing left to repair

``make signoff``'s items of the partitions::

    PASS build_partitions (4379 s)
    PASS signoff_lane (681 s)
    PASS signoff_pivot (888 s)
    PASS targets_place_lane, targets_final_lane, targets_place_pivot, targets_final_pivot
    PASS scan_lane (43 s), scan_pivot (31 s)
    PASS rtl_list, fourstate (13 s), forwarding_loop (34 s), holds (62 s)

``signoff run signoff/NAME.toml --release`` on the same build, each in its
own ``--out`` folder::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pivot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The lane's figures were recorded in ``runs/signoff.csv`` by ``signoff run
signoff/lane.toml --record`` on this build.

.. image:: pictures/lane_r26_final.png

Top: stray buffer chains
------------------------

Ahead of the repair after placement, the new step moved 159 chains (248
cells)::

    before_resize: chain of 3 from place13072 moved, 652.6 um over the straight 216.3 um, (329.0 8.0) to (529.8 25.0)
    before_resize: chain of 4 from place10881 moved, 624.3 um over the straight 165.9 um, (142.0 15.0) to (0.2 39.2)
    before_resize: chain of 2 from wire4610 moved, 416.7 um over the straight 184.1 um, (0.2 3.7) to (170.0 17.0)
    before_resize: 159 buffer chains (248 cells) set on their straight lines

23 of them end on a trace pin on the east edge (x = 529.8 um), as r25's
``trace_data[17]`` and ``[21]`` did, 10 start or end at the west edge's
descriptor and AXI pins (x = 0.2 um), and 90 end on partition pins along the
band's top edge (y = 42 um). So r25's stray port buffers were one case of a wider fault of
the timing-driven global placement on this netlist, which buffers that sit
anywhere on the line between two pins do not see.

On a probe with the partitions' placed views (not the final ones), the same
step moved only 2 chains, and the trace ports' buffers stood near their pins.

Top: timing
-----------

At global route, after its repair, the slow corner missed setup by 70.5 ps
on 110 endpoints; hold met at both corners (+4.1 ps at SS, +1.8 ps at FF)::

    corner   check      wns_ps       tns_ps  failing
    slow     setup       -70.5      -4747.2      110

The three worst paths start at the input port ``desc_valid`` (west edge) and
end at the dispatch's lane command registers: ``u_dispatch.cmd_valid[3]``
(-70.5 ps), ``cmd_row[3]`` (-66.8 ps) and ``cmd_row[51]`` (-65.3 ps). This is
the HOLD that dispatch issues in the cycle in which intake takes a header
(``header_valid`` into ``hold_here``), through about ten gates and buffers
from the west edge to lane 3's command port. The path has the same form in
release 1.0.2, where the mend added the OR with ``desc_reject`` and the tag
select. In the routed database the port's first buffer
(``wire9960``) stands at x = 142.1 um, 131 ps of wire from the pin at
x = 0; the intake's 462 cells stand at a mean x of 148.6 um, and the path's
last buffers at x = 288 to 299 um.

The route stage's ECO rounds did not converge::

    eco round 1: worst setup -120.6 ps, worst hold -26.8 ps, 264 slew violations, extracted
    eco round 2: worst setup -112.5 ps, worst hold -27.8 ps, 129 slew violations, extracted
    eco round 3: worst setup -74.4 ps, worst hold 2.3 ps, 95 slew violations, extracted
    eco round 3: violations left after 2 rounds

r22's first round read -8.4 ps, -10.1 ps and 9 slew violations, r25's
-338.4 ps, -23.0 ps and 373. The round-1 misses were ``desc_valid`` into
``cmd_valid[3]`` (-120.6 ps) and ``cmd_aligned[2]`` (-84.2 ps), and scan hops
into the dispatch's entry list at FF (-26.8 ps). Round 2 added the read
request's address registers (-89.7 ps). The slew repair reported drivers that
it cannot size up: partition output pins, a ``TIEHIx1`` driving a partition
pin, ``BUFx24`` placement buffers and small gates; it also reported names that
the database does not find, as it now should::

    slew: u_lane1_101 (TIEHIx1_ASAP7_75t_L) has no larger buffer or inverter size, left to repair_design
    slew: u_dispatch.cmd_row[55]$_DFFE_PP_ is no instance of the block, left to repair_design

.. image:: pictures/row_update_engine_r26_route.png

In the picture the top's cells fill the band from the west edge to the strip,
and the dispatch spreads over about 200 um of it. In r24's final layout
(``pictures/row_update_engine_r24_final.png``) the band's west 70 um held
few cells and the units stood in tighter groups between x = 80 and 480 um.
The cause of the spread was not found before this record was written.

Not done in this record
-----------------------

The top's final stage was stopped, so there is no top or ceded database, and
the top and ceded revision have no sign-off run, own checks, ``--release``
run or hand-off on this RTL. The 95 slew violations of the last round were
not listed by net. Whether the ``desc_valid`` path missed in release 1.0.2's
top at global route was not read (r22's global route report is not kept).

What the next run needs
-----------------------

- The HOLD issue path from ``desc_valid`` to the four lanes' command
  registers spans the band in one cycle. Either the flow keeps the dispatch's
  command registers of the far lanes close to the intake, or the RTL takes
  the HOLD one cycle later from a register. The second changes the interface
  (the HOLD's lead over the header's TARGET commands) and needs the bench, the
  message model and the forwarding runs again.
- The slew violations after the rounds sit on nets that the round's repair
  cannot size: a tie cell on a partition pin and partition outputs driving
  band-long nets.
