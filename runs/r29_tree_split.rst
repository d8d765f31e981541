===================================================================
r29: the tree step splits the leaves of spread gated registers
===================================================================

r28 failed the top's sign-off clock slew check: 88 of 11,553 clock pins over
60 ps at TT, up to 240.45 ps, on write packer registers up to 136 um from
their leaf drivers. r29 mends the tree step (``dd56987``) and starts
``make signoff`` from an empty folder.

The cause
---------

The tree builder clusters a clock net's registers only on large nets: in
this run's tree log, every net of 185 sinks or more was clustered and none of
110 or fewer. A gated net with fewer registers gets an H-tree whose leaves
drive every register of their region. The write packer's FIFO entry gates
(55 registers each) and beat position gates (48) feed registers that
placement spreads along the band, from x = 300 to 500 um, so a leaf of such
a net drove pins up to 150 um away.

The tree database of this run, before ``after_tree.tcl`` (the snapshot
``4_1_pre_repair_hold_setup.odb``), read with the placement estimate and
the slowest corner::

    11558 pins, 175 more than 40 um from their driver, 37 more than 60 um (28 nets)
    register clock pins over 45 ps: 281, over 50 ps: 171, over 60 ps: 63
    worst 161.9 ps at u_write_packer.g_lane[3].u_packer_lane.g_position[4].stored[46]
    farthest 149.4 um at u_write_packer.g_lane[2].u_packer_lane.g_position[3].stored[47]

The mend
--------

``after_tree.tcl`` now cuts every leaf net of ``clk`` and ``axi_clk`` whose
slowest register clock pin is over ``CLOCK_SLEW_TARGET`` (45 ps at SS on the
placement estimate) into groups of at most ``CLOCK_SPLIT_SINKS`` (24)
registers within ``CLOCK_SPLIT_DIAMETER`` (40 um, width plus height), each
behind a BUFx12 at its centre, so that every register of a split net stays at
one depth. It runs before the leaf trim, which then pads each new leaf like
any other, and before hold repair and routing, so nothing after the tree
sees a change. The target leaves 15 ps of the 60 ps limit for the routes and
is set at the slow corner, where the slew is largest. The rule is the same
for every leaf of both clocks, gated or not; the ceded revision keeps the
base's tree.

The tree step of this run::

    clock_balance: clk after the split, slowest register clock pin 44.9 ps, 0 over 45.0 ps
    after_tree: clk, 49 leaf nets split with 111 buffers
    after_tree: axi_clk, 0 leaf nets split with 0 buffers
    clock_balance: clk trim round 0 to 497.3 ps, 880 leaves padded
    after_tree: 2646 pads on the leaves of clk
    after_tree: insertion target 498.4 ps at slow
    [INFO RSZ-0032] Inserted 7921 hold buffers.

Of the 49 nets, 41 were leaves of the write packer's FIFO entry (28) and
position (13) gates, 35 of them in lane 3 and 6 in lane 2; the others were
five leaves of the intake's target slots, one of a dispatch table, one of
the write packer's skid gate and one of the ungated tree
(``clknet_leaf_126_clk_regs``, 67.7 ps). The tree database (``4_cts.odb``) then read, as above::

    11558 pins, 60 more than 40 um from their driver, 1 more than 60 um (62.7 um)
    register clock pins over 45 ps: 0; worst 44.6 ps at u_intake.g_target[5].slot_row[6]

The partitions' trees were left as they are. On their sign-off runs the
lane's slowest clock pin reads 47.2 ps at TT and the pivot partition's
17.7 ps; read at SS on the lane's extracted routes (``SS.spef`` of its
sign-off run) the lane's slowest register clock pin is 53.1 ps
(``u_merge/tag_queue[7]``), 7 pins over 50 ps and none over 55 ps.

.. list-table::
   :header-rows: 1

   * - Stage, top
     - r27 setup SS
     - r29 setup SS
     - r27 hold SS / FF
     - r29 hold SS / FF
   * - After the tree (placement estimate)
     - +8.3 ps
     - +8.3 ps
     - +6.2 / -0.1 ps
     - +5.0 / -0.4 ps
   * - Global route, after repair
     - +41.7 ps
     - +44.4 ps
     - +9.3 / +3.1 ps
     - +9.2 / +1.6 ps

Global routing had no overflow. Its slew repair found 263 violations and
added 59 buffers, and its hold repair 1,593 buffers.

Detailed routing and the route stage's two ECO rounds took 2 h 13 min
(7,974 s, 8 threads) and ended with no DRC violation and, on the extracted
routes::

    eco round 1: worst setup -60.4 ps, worst hold -23.0 ps, 395 slew violations, extracted
    eco round 1: 9 clock pads on the extracted routes
    [INFO RSZ-0032] Inserted 4311 hold buffers.
    eco round 1: 12368 nets routed again
    eco round 2: worst setup -47.1 ps, worst hold 3.0 ps, 204 slew violations, extracted
    eco round 2: 1453 nets routed again
    eco round 3: worst setup -22.0 ps, worst hold 7.6 ps, 55 slew violations, extracted

r27's route stage ended at -19.5 ps, 8.5 ps and 26 slew violations. One
endpoint is left under zero, ``u_read_request.request_address[26]``
(-22.05 ps), a register of the same read request address that r27 left
short; the next, ``request_address[19]``, reads +3.4 ps. The route ECO and
route fix stages that follow are the flow's answer to such endpoints.

The route stage's database (``route.odb``), extracted in a probe run with
the flow's own extraction (``flow/route/extract_routes.tcl``) and read at
the slow corner, has no register clock pin over 60 ps::

    11558 pins, 60 more than 40 um from their driver, 1 more than 60 um (62.7 um)
    register clock pins over 45 ps: 142, over 50 ps: 62, over 60 ps: 0
    worst 57.7 ps at u_intake.g_target[9].slot_row[16]

This is the flow's extraction at SS, not the sign-off command's check at TT,
which has not run on this layout.

.. image:: pictures/row_update_engine_r29_route.png

The routed top (``scripts/layout_picture.py`` on ``route.odb``): the write
packer's cells, whose gated registers the split serves, fill the band east
of x = 300 um.

Top: route ECO stage
--------------------

The route ECO stage (``flow/route_eco``) read the route stage's figures
again, upsized 9 slew drivers, split 2 wire-limited nets, added 60 hold
buffers and took 237 nets back to routing, and then stopped in its first
round's detailed route, 7 minutes in::

    eco round 1: worst setup -22.0 ps, worst hold 7.6 ps, 55 slew violations, extracted
    eco round 1: 237 nets routed again
    [ERROR DRT-1231] Pin u_read_router.load_entries\[66\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_write_packer.g_lane\[0\].u_packer_lane.fifo\[141\]$_DFF_P_/SE does not have access point
    Error: eco_rounds.tcl, 29 DRT-1231

The item ``build_top`` of ``make signoff`` failed on it, and the ceded
build, which asks for the base's final database, started the same stage
again; we stopped ``make signoff`` there. r27's route ECO stage, on its own
routed database, had passed the same step.

A probe run of the stage, stopped just before that detailed route, shows
that neither register nor any cell within 1 um of it moved: their places and
orientations are those of the route stage's database, where both pins were
routed. Both registers sit at y = 37.3 and 38.1 um, in the band's top rows
under the partitions. The nets of both ``SE`` pins (``net25858``, 20 pins, and
``net14008``, 24 pins) kept their wires: they are not among the 237 nets that
the stage routes again. Why the router then finds no access point on a pin
whose wire it drew in the route stage was not found in this run.

Two probe runs of that detailed route alone, on the probe's database, 6
threads each:

- as the stage runs it, the route stops again with the same two errors, at
  the same violation counts (701 at 60%, 852 at 80%), so the failure repeats
  exactly;
- with the wires of the two registers' other nets (8 nets, the clock left
  alone) destroyed as well, so that the router draws them again, its first
  iteration ends with no DRT-1231 (1,039 violations at 100%, then 1,144 after
  the iteration's last pass), but the next iteration, at 70 violations,
  stops on another pin of a routed net::

      [ERROR DRT-1231] Pin u_dispatch.cmd_op\[4\]$_SDFFE_PP0P_/D does not have access point

So routing again the nets of the pins that one run names is no mend: the
router loses the access points of pins on kept wires elsewhere too. No mend
is in the flow.

The folder
----------

``make signoff`` started in a fresh clone of ``da13ae1`` with an empty build
folder. ``dd56987`` was pulled into the clone while the top was being
placed, before the tree stage's content hash was taken. That commit changes
only inputs of the top's tree stage and later stages (``after_tree.tcl``,
``clock_balance.tcl``, ``backend.mk``), so the partitions' builds and the
top's synthesis, floorplan and placement ran on the same inputs as at
``dd56987``. The partitions passed every item, with r27's figures:

- lane: SIGNOFF PASS, setup +16.6 ps at SS, hold +11.0 ps at FF;
- pivot partition: SIGNOFF PASS, setup +71.4 ps, hold +6.3 ps;
- their builds took 3,759 s, side by side.

Not done in this record
-----------------------

- The route ECO stage failed (above), so the top's route fix and final
  stages, its sign-off run, the ceded revision and the ``--release`` runs did
  not run; the sign-off clock slew check is therefore not yet measured on a
  top with the split.
- Whether the route fix stage's capture clock pads are still needed with the
  split tree was not studied.
