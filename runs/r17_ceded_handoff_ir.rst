=====================================================================
r17: hand-off views and IR over the levels for the ceded revision
=====================================================================

The ceded revision had no hand-off rules and no IR check over the levels.
``handoff.mk`` now writes its views into ``build/handoff/row_update_engine_ceded``
(``make handoff-ceded``, and ``make handoff`` for every folder), from its own
final database and results, with the base's constraints and the revision's
settings. The files carry the cell name ``row_update_engine``, as the base's
do. Every written SDC is checked by ``flow/handoff/check_constraints.py`` to
hold only SDC commands and object queries, one design, clocks, port budgets
and the mode's case values on ``scan_en`` and ``test_mode``.
``HANDOFF_FINAL=`` takes the final files as they stand, and the manifest then
says so.

``scripts/ir`` takes the configuration to judge (``--config``), the one whose
feed points it uses (``--sources``, by default the base's) and ``-D`` entries
of ``[vars]``. It stops when the judged configuration lists other feed points
than the base's. ``make signoff`` runs it for the revision as the item
``ir_drop_ceded``.

The revision has no final layout, so everything below ran on stand-ins, in a
build folder that holds copies of the r14 builds of every level, the
revision's trial build of r16 and the partitions' and the top's r14 sign-off
runs. No flow stage was run.

The top's final views
---------------------

The final stage writes the top's LEF and Liberty views with
``flow/final/write_views.tcl``, one session per corner. We ran its commands
as ``eco.mk`` gives them, on 4 threads, on two stand-ins.

On a copy of the revision's global-route database (r16) the extraction finds
no wire, since nothing is routed in detail::

    [WARNING RCX-0107] Nothing is extracted out of 49010 nets!
    [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.
    Error: write_views.tcl, 31 cannot read file .../view_slow.spef.

On a copy of r14's final top database the session stops where the two models
are merged::

    Error: write_views.tcl, 46 bound_views: combinational arc of scan_out[9] depends on the input edge (line 17305)

The base's own command (``final-row_update_engine``'s view step, slow corner)
stops at the same line on the same database. Since ``7786fcd`` the views are
written at an ideal edge and at ``PARTITION_INPUT_SLEW`` and merged by
``flow/views/bound_views.py``, which accepts no other arc that moves by more
than 0.5 ps. Every input of a partition is registered, but the top has
combinational arcs. From ``scan_en`` through the AND gates to ``scan_out[9]``
the slow model reads 764.5 ps at the ideal edge and 803.1 ps at 150 ps, at
the smallest load. The r14 views of the top were written before that change.

So neither top's final stage could write its views at this commit. The fix
belongs in ``bound_views.py``, which the final stage of every level hashes,
so it was left out of this change, which must not move any base stamp. It
followed in ``2fe819a``: a delay arc related to a data input takes the larger
value of the two models, and arcs related to a clock pin must still agree.

The hand-off rules
------------------

Stand-in: r14's final top database, GDS and netlist, and r14's final views of
the top (written by the base's final stage before ``7786fcd``), copied into
``build/row_update_engine_ceded``. The rules ran with ``make handoff-ceded
HANDOFF_FINAL=`` in 2 min 0 s on 4 threads::

    PASS  row_update_engine_func.sdc: 2494 commands, scan_en = 0, test_mode = 0
    PASS  row_update_engine_shift.sdc: 2490 commands, scan_en = 1, test_mode = 1
    Level   row_update_engine_ceded
    Cell    row_update_engine
    Source  final files taken as they stood and not checked against this commit

With the revision's settings both SDCs came out byte for byte equal to the
base's r14 hand-off SDCs of the same database, and the SPEF equal except for
its date line. The ceded rules therefore write what the base's rules write on
the same layout. The stand-in says nothing about the revision's own layout.

``flow/handoff/check_constraints.py`` on inputs changed on purpose, each
written from the base's r14 hand-off SDCs in the build folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``source /opt/signoff/sdc.tcl`` appended to the func SDC
     - ``FAIL  sourced_func.sdc:2507: source is no SDC command, so the file needs the flow to read it``
   * - shift SDC with ``scan_en`` held at 0 (``sed``)
     - ``FAIL  held_shift.sdc: scan_en held at 0, not 1 as the shift mode needs``
   * - reference pins replaced by ``$::env(REF)`` (``sed``)
     - ``FAIL  variable_func.sdc:17: a variable outside braces``
   * - a file that does not exist
     - ``FAIL  .../missing_func.sdc not found``
   * - the base's lane, pivot and top SDCs of r14
     - ``PASS`` for all six

The base's stamps
-----------------

Every ``.hash`` target of ``lane``, ``pivot``, the top and the revision's
stages was made with every ``.done`` file held old (``make -o``), once on a
checkout of ``9137763`` and once with this change, on the same build folder.
All 44 hashes came out equal except the three base hand-off manifests, whose
hash holds the commit by design.

IR over the levels
------------------

On r14 as in the r14 record, with the base configuration of that time (its
154 feed points per rail, before the M7 straps moved to 4.32 um) in a copy
named ``row_update_engine``, ``scripts/ir/run.sh --config COPY --sources
COPY`` printed the r14 table to the last digit in 22 s, ``IR FAIL
row_update_engine: 12 rows, 12 over the limit``, worst ``VDD`` 102.073% at
``u_pivot`` and ``VSS`` 6.000% at ``u_lane3`` with its own drop. With every
partition at ``--scale NAME=0`` it passed (``IR PASS``, 12 rows).

The revision could not be measured:

.. list-table::
   :header-rows: 1

   * - Input
     - Printed
     - Exit
   * - ``--config signoff/row_update_engine_ceded.toml``, no run of the revision
     - ``IR FAIL: build/signoff/row_update_engine_ceded/report.json not found``
     - 1
   * - the same with the sign-off run below
     - ``IR FAIL: build/signoff/row_update_engine_ceded: the power check did not pass (error)``
     - 1
   * - the revision's configuration with one ``VDD`` point moved 1 um
     - ``IR FAIL: ...ceded_moved_source.toml feeds the grid at other points than signoff/row_update_engine.toml``
     - 1
   * - the base's configuration as committed, on r14's database
     - ``IR FAIL: VDD: the feed point M7 (21.0, 19.0) lies on no shape of the rail``
     - 1

The power that the check needs comes from the revision's own sign-off run.
``signoff run signoff/row_update_engine_ceded.toml --only power -D
stage=global_route -j 4`` on the global-route database stopped after 2 min::

    ERROR power        0 of 1 items passed, 118 s
            error run: extraction found no routed net

That database also carries the M7 straps at 10.8 um, since r16 ran before the
4.32 um grid, so the base's feed points would not lie on its straps. We found
no honest stand-in for the revision's grid and power, and the revision's IR
figure is not measured.

Not run
-------

- Any stage of the flow, the revision's detailed routing, final stage and
  sign-off run.
- The views of either top from a current final stage, which stop as above.
- ``make signoff`` as a whole. The item ``ir_drop_ceded`` ran once through the
  same ``own_item`` macro and printed ``FAIL ir_drop_ceded``.
