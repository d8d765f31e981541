=====================================================================
r28: the route fix stage meets setup at the top; clock slew stays open
=====================================================================

r27 left the top 10.3 ps short of setup at SS on two read request address
registers after its route fix stage. r28 extends that stage
(``flow/route_fix/fix_paths.tcl``) and runs ``make signoff`` again in a copy of
r27's build folder, so that every stage whose inputs did not change is
reused.

The folder
----------

The build folder is a copy of r27's. The checkout is ``cad20cf`` and then
the commits named below, all of which change only ``flow/route_fix``,
documents and run records, so the content hashes of every stage up to the
route ECO stage matched r27's and ``make`` reran only the route fix stage and
what follows it (the top's final stage, the ceded revision and every sign-off
item). This is not a build from an empty folder; that run is described at
the end.

First extension: capture clock pads (``56a81ef``)
--------------------------------------------------

The two endpoints were captured 78 ps before their launch (r27). Their
launch registers sit behind the gated ``start_clk`` leaves of the read
request unit, which the tree step's leaf trim padded on the placement
estimate (five and six BUFx4f) and which arrive latest on the extracted
routes; the capture leaf arrives early (501.4 ps at SS). The stage now gives
each top register whose D input is still under the ECO setup margin (20 ps)
up to three pads of its own in front of its clock pin, while the paths that
it launches keep the margin, and then repairs hold to the ECO hold margin
(10 ps) and routes the changed nets once more. A trial on the route fix
database before the change read, with the pads' nets unextracted::

    request_address[19]: -9.9 ps, one pad +1.3 ps, two pads +14.0 ps (SI hold at FF +2.4 ps)
    request_address[17]: -6.2 ps, one pad +8.3 ps, two pads +21.0 ps (SI hold at FF +3.6 ps)
    launch slack from either register: +504.6 ps (to row_rreq_addr)

The stage on r27's route ECO database::

    route_fix: after the repeaters, worst setup -10.3 ps, worst hold 10.0 ps, 0 slew violations
    route_fix: u_read_request.request_address[19]$_DFFE_PP_/D, 3 clock pads, 26.2 ps estimated
    route_fix: u_read_request.request_address[17]$_DFFE_PP_/D, 3 clock pads, 28.4 ps estimated
    [INFO RSZ-0032] Inserted 4 hold buffers.
    route_fix: clock_pads, 31 nets routed again
    route_fix: after, worst setup 22.1 ps, worst hold 10.0 ps, 0 slew violations

The top's final stage read +20.5 ps of setup and +13.9 ps of hold at SS and
+1.6 ps of hold at FF. The sign-off run of ``make signoff`` then read setup
+20.5 ps at SS and hold +4.6 ps at FF (``u_read_router.load_entries[8]``),
and failed one check::

    FAIL  clocks       14 of 16 items passed, 1411 s
        fail slew/func/TT: 240.45 ps (at most 60), u_write_packer.g_lane[3].u_packer_lane.fifo[377]$_DFF_P_/CLK; 88 of 11553 pins over

The clock pin of ``fifo[377]`` hangs 132.6 um from its leaf driver
``clkbuf_2_1__f_u_write_packer.g_lane[3].u_packer_lane.g_fifo[5].entry_clk``,
with 81.4 ps of wire delay and 246.2 ps of slew at SS. The tree step left
such pins: its database already had 102 clock pins more than 60 um from
their drivers, most of them registers of lane 3's write packer behind the
FIFO entry gates, whose registers spread from x = 300 to 500 um. The flow
limits clock slew only by the library's 320 ps, so no repair saw them. The
make signoff run was stopped in the ceded build.

Trial: clock sink pads (not in the flow)
---------------------------------------

Each register or partition clock pin over 60 ps of slew at SS now gets a
BUFx4f at the centre of the slow pins of its net within 30 um of each
other, in the same edit as the capture clock pads. A trial on the final
database of the first extension placed 62 pads on 37 nets, after which, on
the placement estimate, 3 pins read 60 to 66 ps at SS. The change is kept as
``runs/r28_clock_sink_trial.patch`` (``git diff`` of
``flow/route_fix/fix_paths.tcl`` against ``56a81ef``); it is not in the flow.

The stage with it, on r27's route ECO database, took 1 h 33 min on 8
threads, of which about 50 minutes went to one detailed route worker on a
few tiles::

    [INFO RSZ-0046] Found 271 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 325 hold buffers.
    route_fix: clock_pads, 1296 nets routed again
    route_fix: 62 clock sink pads, 10 nets with pins still over 60.0 ps
    route_fix: after, worst setup 14.5 ps, worst hold -21.1 ps, 5 slew violations

The pads put the registers behind them later, and hold repair ran on nets
that had no parasitics yet, so the extracted routes missed hold. The
sign-off run of ``make signoff`` on its final database failed three checks:

- slack: hold -21.1 ps at FF on ``u_write_packer.g_lane[3].u_packer_lane.fifo[103]``
  (36 endpoints), -0.2 ps at SS; setup +14.5 ps at SS;
- electrical: 8 pins over the 320 ps slew limit at SS, worst ``place11001/A``
  at 445.1 ps;
- clocks: 5 of 11,553 clock pins over 60 ps at TT, worst
  ``u_write_packer.g_lane[2].u_packer_lane.g_position[4].stored[3]`` at 72.6 ps.

So the trial trades the clock slew check for hold and slew misses. The
cause of the far clock pins lies in the tree step's clustering of the write
packer's gated registers, and the next step is to mend it there, or to
balance the pads' delay before hold repair on extracted routes, not to add
buffers after routing as here.

The build from an empty folder
------------------------------

``make signoff`` from an empty folder started at ``cad20cf`` in a fresh clone.
Its partitions came out with r27's databases (the same SHA-1 for both final
databases) and passed every item (lane 1,101 s, pivot 1,376 s under load). The
top's synthesis and placement databases equal r27's; its tree and global
route databases differ in bytes, but their logs equal r27's line for line
but for run times and the global route's corner report is the same. It was
stopped in the top's route stage, to free memory for the route fix trial
(40 of 47 GB in use), and did not reach the stages that this record
changes.

Not done in this record
-----------------------

- No database of this RTL passes sign-off at the top: the first extension
  fails the clock slew check on 88 pins, the trial fails hold and slew.
- The ceded revision was not built on either; ``make signoff`` was stopped
  as its build began.
- The top's and the ceded revision's ``--release`` runs, and a ``--record``
  run of the top. The lane and the pivot partition passed ``signoff run
  --release`` on r27's databases (SIGNOFF PASS, 28 checks each).
- The hold of the first extension, +4.6 ps at FF in sign-off, is 0.2 ps
  under release 1.0.2's +4.8 ps, on ``u_read_router.load_entries[8]``, a
  register that the stage did not touch.
