===============================================
r20: the ceded revision as an edit of r18's top
===============================================

Up to r18 the ceded revision was built like a new top: a new floorplan on the
base's netlist, then placement, clock tree, global and detailed routing and two
ECO rounds, about 2.5 hours at 8 threads, and every cell of the top in a new
place. The base keeps no cell in the strip, so we now build the revision as an
edit of the base's final database (``eco/strip.tcl``, one stage,
``make eco-route``):

- the fill and the 147 end caps on the base's row ends are removed
- the die and core take the new outline; the base's rows are kept and those
  that reach past the new core end at its edge, with a new end cap each; the
  cells under the new end caps move west (7 cells, within 20 um of the edge)
- the grid is built again on the new core by the base's script
- the 34 trace pins move onto the new east edge with their layer, size and y
- new global routes for the nets of the moved pins and cells and every net
  whose guides reach within 5 um of the new edge (45 nets), then one detailed
  route of the design
- timing on parasitics extracted in a child run; a repair round follows only
  for setup or hold

The detailed router keeps no wire of a database that it did not route in the
same session, so it routes every net again from its guides. The base's guides
are kept for all other nets, and the routes came out 553,704 um long against
the base's 554,420 um. The cells, their sizes, the clock tree and the scan
chains are the base's, which the ``[frozen]`` table of the revision's
configuration now holds.

Runs
----

On r18's final top (``make eco ECO_BASE_STAGE=``, 8 threads):

::

    eco_strip: 147 end caps removed from the base's row ends
    eco_strip: 34 pins moved -21.2 um onto the east edge
    eco_strip: 7 cells moved, 45 nets routed near or beyond the new edge, 45 nets routed again
    eco_strip: worst setup 31.2 ps, worst hold 8.3 ps, 4 slew violations, extracted

The edit's extracted timing equals the base's last ECO round (+31.2 ps,
+8.3 ps and the same 4 pins over the slew limit). The stage took about 35
minutes, 15 of them in the detailed route, and the final stage 10 more::

    slow     setup        30.0          0.0        0
    slow     hold         14.1          0.0        0
    fast     hold          3.2          0.0        0

Two earlier attempts failed, and their causes are fixed:

- The first built new rows over the whole core with the floorplan command.
  That brought back the row under the partitions' halos that the base's
  floorplan leaves out, and with no tap in it sign-off's placement check
  failed (``taps``: 1,608 fill cells too far from a tap). The edit now keeps
  the base's rows.
- The first also ran a repair round for the base's 4 slew pins. Its detailed
  route stopped on ``DRT-1231`` (a pin without access point,
  ``u_write_packer.g_lane[2].u_packer_lane.fifo[88]$_DFF_P_/D``, on a net that
  the round had not touched). The repair now runs only for setup or hold, since
  the edit changes no cell. A round that does run can still meet this error,
  which is not handled.

Sign-off of the revision
------------------------

``signoff run signoff/row_update_engine_ceded.toml -j 8 --record`` (signoff
1.6d, 48 minutes):

::

    SIGNOFF OPEN row_update_engine_ceded (not signed off): 28 passed; open: ir, electrical

- ``frozen`` passes with ports, pin order, netlist, logic and clock tree held
  to the base's final database. A first run that held placement too failed on
  the 7 cells under the new end caps (for example ``wire2915``, moved from
  x = 507.222 to 506.412 um), so placement is left out, with its reason in the
  configuration.
- Setup +33.4 ps at SS and hold +8.2 ps at FF, routing, DRC (191 of the 954
  windows) and LVS pass; power 170.3 mW, as in the base.
- Open, as in the base: the same 4 lane inputs over their 150 ps slew limit,
  and the command's IR check at 4.95% (``tool:`` row).

Own checks of the revision, on its final database and GDS and the base's:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``ceded_pins``
     - pass: 829 signal pins compared; the south and west pins unchanged, the
       34 trace pins moved from x = 530 to 508.8 um in their order
   * - ``ceded_strip``
     - pass: no cell, wire, via, pin or fill east of x = 508.8 um, in the
       database and the GDS
   * - ``ceded_partitions``
     - pass: the lane and pivot cells equal shape for shape in both GDS, the
       five instances at the same places and orientations
   * - ``targets_final_ceded``
     - pass
   * - ``scan_row_update_engine_ceded``
     - pass: 13 chains shifted on the revision's final netlist
   * - ``flat_timing_ceded``
     - pass: setup +30.9 ps at SS, hold +14.1 ps at SS and +7.2 ps at FF
   * - ``clock_tree_ceded``
     - pass: ``clk`` 592.2 ps at SS, ``axi_clk`` 554.7 ps, skew 67.6 ps, as in
       the base
   * - ``ir_drop_ceded``
     - fail: the base's figures, 4.95% (``VDD``) and 3.71% (``VSS``) at the
       top's grid, 5.40% at the pivot partition with its own drop

The scan item's first run through ``make signoff``'s new item rules got an
empty netlist path, and the IR item had the same fault in its configuration
name (both are set in ``eco.mk``, which is read after ``signoff.mk``). The
rules now expand them when they run, and the results above are of the
corrected commands, run from those rules' recipes by hand.

Not run
-------

- The revision on a base with the r19 grid, the lanes' hold ages and the
  repeater fix: no such base is built yet.
- ``make handoff`` for the revision, and ``signoff run --release`` on either
  outline.
