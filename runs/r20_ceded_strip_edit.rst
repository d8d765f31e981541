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

RESULTS_CEDED

Not run
-------

- The revision on a base with the r19 grid, the lanes' hold ages and the
  repeater fix: no such base is built yet.
- ``make handoff`` for the revision, and ``signoff run --release``.
