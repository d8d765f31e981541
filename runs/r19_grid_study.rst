===================================================================
r19: partition M6 straps and channel bridges for IR over the levels
===================================================================

In r15 the best top grid (M7 straps at 4.32 um) left the IR model of
``scripts/ir`` at 4.94% on ``VDD`` and 3.84% on ``VSS`` at the top's grid,
against 2%. The worst nodes are pin ends that lie far from a bump of their rail,
and over a partition the only east-west path to them is the partition's own M6
pins, 0.288 um every 5.4 um per rail. We widened that path in two ways and
took the pair:

- The partitions' M6 supply straps at 0.544 um every 2.7 um
  (``flow/floorplan/partition_pdn.tcl``), 3.8 times the metal.
- An M6 bridge across each channel from every supply pin to the pin of the
  next partition at the same height, with V6 arrays onto the channel's M7
  straps (``flow/floorplan/top_bridges.tcl``, the top's ``POST_PDN_TCL``). The
  five partitions' pins then form one east-west mesh, and a pin end in a
  channel is fed from both sides.

The model reads 1.52% (``VDD``) and 1.40% (``VSS``) at the top's grid, both at
the band's cells, and at most 1.98% with a partition's own drop added
(``u_lane0``, ``VSS``), against 2% and 3%. The scripts are changed but no level
was rebuilt through the flow with them.

Cause
-----

A bump feeds only the M7 straps under its 16 um pad. The pin ends and the
length of pin from each end to the first pad of the same rail over the pins
were, on r18's floorplan:

.. list-table::
   :header-rows: 1

   * - Partition
     - West end, ``VDD`` / ``VSS`` (um)
     - East end, ``VDD`` / ``VSS`` (um)
   * - ``u_lane0`` (9.10 to 111.91)
     - 7.9 / 32.9
     - 28.9 / 3.9
   * - ``u_lane1`` (122.09 to 224.90)
     - 0 / 19.9
     - 0 / 16.9
   * - ``u_pivot`` (235.08 to 272.88)
     - 31.9 / 6.9
     - 0 / 14.9
   * - ``u_lane2`` (283.10 to 385.92)
     - 33.9 / 8.9
     - 2.9 / 27.9
   * - ``u_lane3`` (396.10 to 498.91)
     - 20.9 / 0
     - 15.9 / 0

The four ends over 28 um are the four worst rows of r15. The pad at x = 275 um
ends 0.1 um short of ``u_lane2``'s pins, and the pad at x = 225 um ends 2.1 um
short of the pivot partition's.

How the variants were run
-------------------------

We kept r15's method: a copy of r14's final top database with the supply
wiring and pins removed, a ``pdngen`` run of a variant of
``flow/floorplan/top_pdn.tcl`` on it, and the grid dump, resistor model and
solver of ``scripts/ir`` called from a driver in the build folder. The top's
cells draw the power of r14's sign-off run (``power/instances.tsv``). The
partitions now draw the power of their r18 sign-off runs (lane 33.36 mW, pivot
partition 19.54 mW) and add their own drop from those runs (lane 0.62 and
0.61%, pivot partition 0.45 and 0.47%). The feed points follow the rule of
``scripts/power/sources.py`` on the straps present in each database. With
r14's partition runs the driver gives r15's chosen figures to the last digit,
and r18's top database (global routed) has exactly the supply wiring, pins and
partition places of the regridded r14 copy.

For a partition variant we removed the supply wiring of the partition's r18
final database and ran ``pdngen`` with a variant of
``flow/floorplan/partition_pdn.tcl``. Its M6 straps became the supply pins of
a copy of the partition's view under a new name, which was read into the top's
copy and swapped in for the instances before the top's ``pdngen``. With the
unchanged script the regridded straps equal the pins of r18's views. The
chosen variant was built from the branch's own scripts, with only the masters'
names in ``top_bridges.tcl`` changed to the renamed views, and gave the same
supply wiring as the variant run.

Each OpenROAD run used 4 threads, one at a time. A variant took 30 to 45 s.
The driver and the chosen variant's three databases are kept in the build
folder. The other variants' databases were deleted after their grid dump.

Results
-------

Every figure is ``VDD`` / ``VSS`` in percent of 0.63 V. Top is the worst node
anywhere in the top's grid, partition pins included (limit 2%). The partition
columns are the top's worst node on its pins plus its own drop from its r18
sign-off run (limit 3%). Partition M6 is the share of the partition's M6 that
both rails' straps take. The M7 grid is r15's in every row (24.7% of M7).
Rows marked "edge bridges" also had bridges from the first and last pins to
the die edges, which moved no figure by more than 0.1 and cross the ceded
strip, so they were dropped.

.. list-table::
   :header-rows: 1

   * - Variant
     - Partition M6
     - Top
     - Top's cells
     - ``u_lane0``
     - ``u_lane1``
     - ``u_pivot``
     - ``u_lane2``
     - ``u_lane3``
   * - r15's grid (M6 0.288 at 5.4), r14 partition runs
     - 10.7%
     - 4.94 / 3.84
     - 1.92 / 2.29
     - 3.51 / 4.40
     - 2.11 / 2.49
     - 5.39 / 2.01
     - 4.39 / 3.03
     - 2.42 / 2.11
   * - r15's grid, r18 partition runs
     - 10.7%
     - 4.95 / 3.70
     - 1.92 / 2.23
     - 3.44 / 4.30
     - 2.09 / 2.47
     - 5.40 / 2.02
     - 4.29 / 2.99
     - 2.39 / 2.10
   * - row 0.768 um east
     - 10.7%
     - 4.78 / 3.57
     - 1.90 / 2.18
     - 3.56 / 4.18
     - 2.09 / 2.38
     - 5.23 / 2.12
     - 4.16 / 3.06
     - 2.31 / 2.02
   * - M6 0.544 at 5.4
     - 20.1%
     - 3.07 / 2.30
     - 1.70 / 1.64
     - 2.35 / 2.91
     - 1.63 / 1.84
     - 3.52 / 1.59
     - 2.85 / 2.14
     - 1.76 / 1.65
   * - M6 0.288 at 2.7
     - 21.3%
     - 3.12 / 2.18
     - 1.67 / 1.64
     - 2.38 / 2.79
     - 1.64 / 1.78
     - 3.57 / 1.53
     - 2.86 / 2.06
     - 1.80 / 1.59
   * - M6 0.544 at 2.7
     - 40.3%
     - 2.07 / 1.51
     - 1.53 / 1.51
     - 1.77 / 1.98
     - 1.44 / 1.44
     - 2.52 / 1.31
     - 2.04 / 1.58
     - 1.46 / 1.34
   * - bridges
     - 10.7%
     - 1.74 / 3.70
     - 1.71 / 2.22
     - 2.08 / 4.31
     - 2.08 / 2.03
     - 2.19 / 1.65
     - 2.09 / 2.00
     - 2.20 / 2.10
   * - bridges, with edge bridges
     - 10.7%
     - 1.74 / 3.61
     - 1.71 / 2.51
     - 2.08 / 4.22
     - 2.08 / 2.03
     - 2.19 / 1.65
     - 2.09 / 2.00
     - 2.11 / 2.01
   * - M6 0.544 at 5.4, bridges
     - 20.1%
     - 1.61 / 2.30
     - 1.61 / 1.62
     - 1.59 / 2.91
     - 1.62 / 1.58
     - 1.58 / 1.35
     - 1.61 / 1.55
     - 1.68 / 1.65
   * - M6 0.288 at 2.7, bridges, edge bridges
     - 21.3%
     - 1.59 / 2.15
     - 1.59 / 1.64
     - 1.62 / 2.76
     - 1.62 / 1.52
     - 1.62 / 1.31
     - 1.63 / 1.51
     - 1.66 / 1.51
   * - M6 0.544 at 3.6, bridges, edge bridges
     - 30.2%
     - 1.54 / 1.66
     - 1.54 / 1.45
     - 1.41 / 2.27
     - 1.48 / 1.37
     - 1.37 / 1.21
     - 1.46 / 1.36
     - 1.44 / 1.36
   * - M6 0.416 at 2.7, bridges, edge bridges
     - 30.8%
     - 1.55 / 1.64
     - 1.55 / 1.45
     - 1.45 / 2.25
     - 1.48 / 1.37
     - 1.41 / 1.21
     - 1.47 / 1.36
     - 1.48 / 1.35
   * - M6 0.416 at 2.7, bridges, row 0.768 um east
     - 30.8%
     - 1.55 / 1.61
     - 1.55 / 1.45
     - 1.45 / 2.22
     - 1.48 / 1.37
     - 1.40 / 1.21
     - 1.47 / 1.35
     - 1.57 / 1.35
   * - **M6 0.544 at 2.7, bridges (chosen)**
     - 40.3%
     - 1.52 / 1.40
     - 1.52 / 1.40
     - 1.36 / 1.98
     - 1.42 / 1.29
     - 1.29 / 1.16
     - 1.41 / 1.28
     - 1.43 / 1.34
   * - chosen, band M6 at 5.4
     - 40.3%
     - 0.99 / 1.37
     - 0.99 / 1.02
     - 1.36 / 1.98
     - 1.35 / 1.28
     - 1.28 / 1.15
     - 1.36 / 1.27
     - 1.43 / 1.34
   * - chosen, M7 and V6 lossless
     - 40.3%
     - 1.01 / 0.99
     - 1.01 / 0.99
     - 0.84 / 1.41
     - 0.87 / 0.84
     - 0.74 / 0.63
     - 0.87 / 0.85
     - 0.85 / 0.83

The halved pitch alone or the widest M6 alone brings the top's grid to about
3.1% and 2.2 to 2.3%. The bridges alone bring ``VDD`` to 1.74%, because the
pivot partition's and ``u_lane2``'s ``VDD`` ends then reach the fed straps of
the pads at x = 225 and 275 um, but they leave ``u_lane0``'s west ``VSS`` end at
3.70%: it faces the die edge, where no pad stands. That end sets how much M6
the partitions need. With bridges, 0.416 um or 0.544 um straps at 2.7 um
(31% and 40% of M6) both meet the budget, at 1.64% and 1.40% on ``VSS``. We
chose the wider straps for the margin (0.48% at the top's grid), because the
partitions hardly route on M6 (r18 sign-off: lane 589 um of M6 wire, pivot
partition 2.6 um).

With the M7 straps and V6 arrays made lossless the chosen grid reads 1.01% and
0.99% at the band's cells and 1.41% at ``u_lane0`` with its own drop, so about
a third of what remains is in the M7 straps and V6 arrays.

Costs
-----

- Partition M6: 40.3% of each partition's M6 (from 10.7%), 23 free M6 tracks
  between strap pairs every 2.7 um. The kit's M6 width table ends at 0.544 um,
  and the deck forbids 0.576 um (M6.W.3, an even multiple of the minimum
  width), so doubling the width is not possible. The M5 straps and the V5
  arrays stay where they were, with twice as many arrays.
- Channels: the bridges take 40% of M6 in each channel above the band. In
  r14's routed top the channels held 13.7 um of M4 and 6.4 um of M6 above the
  band (our count from its DEF), so we expect no routing cost there.
- The bridges meet the partitions' pins at the pins' ends, 1.08 um inside the
  partitions' outlines, where the views have no M6 obstruction. They abut the
  pins and do not overlap them. The M7 grid, the feed points and
  ``[power] sources`` are unchanged.

Partition positions
-------------------

With lanes of 105 um, the pivot partition of 40 um, 8 um channels and 8 um at
the west edge, the row ends at 500.0 um, so the slack to x = 500.8 um is 0.8
um. Moving the whole row 0.768 um east (16 M5 track steps, so the clock pins
stay on tracks) gave 4.78% and 3.57% on r15's grid and 1.55% and 1.61% with
0.416 um straps and bridges, against 4.95/3.70% and 1.55/1.64% (the latter
with edge bridges). To land a
strap fed by the pad at x = 275 um on ``u_lane2``'s pins, ``u_lane2`` would
have to move 2.6 um west, and the pivot partition 2.7 um west for the pad at
x = 225 um, which leaves a channel of about 5.4 um. The ends of a partition
are also never close to pads of both rails, since the rails' pads stand 25 um
apart. We therefore left the row where it is.

Band M6 and the top's own grid
------------------------------

The band's M6 at 5.4 um in place of 10.8 um lowers the band's cells on the
chosen grid from 1.52% to 0.99% on ``VDD`` and leaves every partition's pins
as they were. The band's M6 carries its east-west signals, and at a 28 um band
global routing overflowed on M6, so we left it at 10.8 um. The bridges are
the one change of the top's own grid in this study that r15 did not try. A
denser or offset M7 grid (r15) adds no east-west path, and M8 and up are not
the top's.

Partition's own drop
--------------------

Wider and more M6 straps can only lower the partition's own drop, so the
table adds the r18 sign-off figures unchanged, an upper bound. We also solved
each partition's own grid with the same model, its cells at the power of its
sign-off run and every M6 strap held at the supply. For the lane the model
reads 0.68% and 0.66% on the current grid, at the clock buffers by the SRAMs
where the sign-off also finds its worst cells, and
0.58% and 0.56% on the chosen one. For the pivot partition the model's worst
node lies on a staging buffer's M4 pins at 1.29% (sign-off 0.45%), so it does
not stand for the sign-off figure there and we did not use it.

Not checked
-----------

- No partition or top was rebuilt with the changed scripts. The figures are of
  r14's top cells on a regridded copy, with r18's partitions regridded. The
  sign-off command and ``scripts/ir/run.sh`` were not run on any variant.
- The partitions were not routed with the new straps. DRC was not run on the
  new straps, the V5 and V6 arrays or the bridges. The model counts each cut
  shape of a via as one cut, also the long cuts of V5 under 0.288 um straps,
  which makes the current partition's own drop look higher than the chosen
  one's.
- ``pdngen`` warns of 110 M4 to M5 vias that it cannot place on an SRAM of
  the lane (PDN-0110, at x = 17.71 um), with the current script as with the
  chosen one. We did not look into it.
- The bridges' abutment with the pins was not checked in LVS, and the flow's
  router may see the pins' ends as blocked. Extending the partitions' M6
  straps to their outlines would avoid the abutment inside the outline.
- The model's other limits stand as in r14: the partitions' grids below their
  pins are not in the top's mesh, each partition's own drop is added at its
  worst value, current density is not judged, and the power rests on the
  abstract SRAM models (estimates).
- ``scripts/ir`` itself was not changed.
