=============================================
r15: the top's M7 straps at 4.32 um
=============================================

On r14 the IR check over the levels (``scripts/ir``) read 102% on ``VDD`` at
the pivot partition and 3.9 to 7.4% per rail at the lanes, against the 2% of
the top's grid and 3% in all. The bumps feed only the M7 straps under their
16 um pads, and at a 10.8 um pitch that is 3 straps per rail over a lane and no
``VDD`` strap over the pivot partition's pins (x = 235.08 to 272.88 um). The
bump plan and the partitions' M6 pins are fixed, and the top may not go above
M7, so we tried the top's own grid: the M7 pitch and offset, and the band's M6
pitch.

We now place the M7 straps at 4.32 um, with width, spacing, offset and the V6
arrays (``-cut_pitch {0.34 0.08}``) unchanged. That is the smallest change
that gave the best figure. It does not meet the budget, and no grid of M1 to M7
that we tried does.

How the variants were run
-------------------------

- A copy of r14's final top database (``6_final.odb``) had the special wiring
  and the supply pins of ``VDD`` and ``VSS`` removed, so that the placed cells
  keep their positions. ``pdngen`` then built each variant of
  ``flow/floorplan/top_pdn.tcl`` on it (one OpenROAD run at a time, 4 threads).
  With the r14 script this gives the same M7 wires and V6 arrays as r14's own
  database, and the check's r14 figures below to the last digit.
- ``scripts/power/sources.py`` gave each variant's feed points, with its
  strap pitch and the first strap centres read from the variant's database.
- The grid dump, the resistor model and the solver of ``scripts/ir`` were
  called on each database from a short driver kept in the build folder, not
  in the repository. It takes the top's cells' power from r14's
  ``power/instances.tsv`` by instance name (every cell mapped) and each
  partition's power and own drop from its r14 sign-off run, as the check does.
  It skips the check's test that the sign-off runs are of the database under
  test, because they are of r14.

Each variant took about 20 s. ``scripts/ir/run.sh`` itself and the sign-off
command were not run on any of them, and no database was rebuilt from the
floorplan.

Results
-------

The M7 share is the M7 area of both rails' straps over the die area. The top
column is the worst node anywhere in the top's grid, the partitions' pins
included (limit 2%). The partition columns are the top's worst node on the
partition's pins plus its own drop (0.58 and 0.56% for a lane, 0.45 and 0.47%
for the pivot partition), against 3%. Every figure is ``VDD`` / ``VSS`` in
percent of 0.63 V.

.. list-table::
   :header-rows: 1

   * - M7 pitch, offset (um)
     - M7 share
     - Top
     - Top's cells
     - ``u_lane0``
     - ``u_lane1``
     - ``u_pivot``
     - ``u_lane2``
     - ``u_lane3``
   * - 10.8, 2.0 (r14)
     - 10.2%
     - 102.07 / 5.44
     - 11.82 / 2.57
     - 4.56 / 5.14
     - 3.89 / 4.05
     - 102.52 / 4.32
     - 7.43 / 5.51
     - 4.45 / 6.00
   * - 10.8, 0.5
     - 10.0%
     - 7.40 / 4.30
     - 3.08 / 2.92
     - 4.82 / 4.85
     - 3.36 / 4.58
     - 7.85 / 4.50
     - 7.03 / 3.70
     - 4.48 / 2.91
   * - 5.4, 0.5
     - 19.8%
     - 6.96 / 3.72
     - 2.58 / 2.07
     - 4.26 / 4.27
     - 2.17 / 2.95
     - 7.41 / 2.49
     - 4.87 / 3.08
     - 2.52 / 2.09
   * - 5.4, 1.5
     - 19.8%
     - 5.87 / 3.90
     - 2.22 / 2.15
     - 4.09 / 4.45
     - 2.13 / 2.38
     - 6.32 / 2.35
     - 5.05 / 3.62
     - 2.63 / 2.19
   * - 5.4, 2.0
     - 19.8%
     - 5.99 / 3.99
     - 2.25 / 2.19
     - 3.99 / 4.54
     - 2.43 / 2.38
     - 6.44 / 2.28
     - 5.32 / 3.67
     - 2.69 / 2.35
   * - 5.4, 2.0, band M6 at 5.4
     - 19.8%
     - 5.95 / 3.94
     - 1.98 / 1.92
     - 3.97 / 4.49
     - 2.43 / 2.37
     - 6.40 / 2.28
     - 5.27 / 3.63
     - 2.69 / 2.34
   * - 5.4, 3.0
     - 19.8%
     - 6.22 / 4.25
     - 2.25 / 2.57
     - 3.87 / 4.81
     - 2.45 / 2.42
     - 6.67 / 2.27
     - 4.41 / 3.46
     - 2.83 / 2.35
   * - 5.4, 4.0
     - 19.6%
     - 6.46 / 3.42
     - 2.28 / 1.94
     - 3.71 / 3.97
     - 2.57 / 2.55
     - 6.91 / 2.77
     - 4.57 / 3.31
     - 2.96 / 2.43
   * - 4.32, 1.0
     - 24.7%
     - 6.28 / 3.66
     - 2.34 / 2.20
     - 3.65 / 4.22
     - 2.13 / 2.30
     - 6.73 / 2.15
     - 4.22 / 3.14
     - 2.32 / 2.02
   * - **4.32, 2.0 (chosen)**
     - 24.7%
     - 4.94 / 3.84
     - 1.92 / 2.29
     - 3.51 / 4.40
     - 2.11 / 2.49
     - 5.39 / 2.01
     - 4.39 / 3.03
     - 2.42 / 2.11
   * - 4.32, 2.0, band M6 at 5.4
     - 24.7%
     - 4.91 / 3.78
     - 1.67 / 2.01
     - 3.49 / 4.33
     - 2.11 / 2.47
     - 5.36 / 2.01
     - 4.35 / 3.00
     - 2.42 / 2.10
   * - 4.32, 2.26
     - 24.7%
     - 5.00 / 3.16
     - 1.93 / 1.84
     - 3.47 / 3.71
     - 2.11 / 2.52
     - 5.45 / 2.58
     - 4.44 / 2.95
     - 2.46 / 2.10
   * - 4.32, 3.2
     - 24.7%
     - 5.26 / 3.31
     - 2.09 / 1.88
     - 3.35 / 3.87
     - 2.24 / 2.12
     - 5.71 / 2.45
     - 4.67 / 3.40
     - 2.56 / 1.98
   * - 4.32, 2.0, M7 and V6 lossless
     - 24.7%
     - 1.69 / 2.56
     - 1.69 / 2.56
     - 1.68 / 3.04
     - 1.39 / 1.44
     - 2.02 / 1.07
     - 1.90 / 1.68
     - 1.41 / 1.27

The band's M6 at 5.4 um helps only the top's cells, and takes M6 tracks from
the band's east-west wiring, so it was left out. At 4.32 um the offset moves
the worst row between 4.94 and 6.28%, and 2.0 um, which keeps r14's first
strap centres, gives the lowest. Wider straps are not possible, because the
kit's M7 width table ends at 0.544 um and the deck's M7.W.2 allows 0.64 um. A
pitch below 4.32 um takes more than a quarter of M7, which is the band's only
north-south signal layer.

Why no M7 grid meets the budget
-------------------------------

The worst nodes in every variant lie at the ends of partition pins far from a
pad column of the same rail:

::

    u_pivot VDD  (235.3, 168.2)  the pins' west end, 32 um from the pad at x = 275 (267 to 283 um)
    u_lane2 VDD  (283.1, 168.2)  the pins' west end, 34 um from the pad at x = 325
    u_lane0 VSS  (9.4, 124.6)    the pins' west end, 33 um from the pad at x = 50
    u_lane0 VDD  (111.9, 168.2)  the pins' east end, 29 um from the pad at x = 75

M7 runs north to south only, so over a partition the partition's own M6 pins
(0.288 um at 5.4 um per rail, about 7.1 ohm a square east to west) are the
only east-west path, and the top cannot add one. The pad of x = 225 um ends at
233 um, west of the pivot partition's pins, so its whole ``VDD`` current enters
at the east pad and crosses up to 32 um of its M6. A uniform load fed from one
side over that length drops about 3.6% in that M6 alone. The last row of the
table makes M7 and V6 lossless. Even then the band's cells in the southwest
corner read 2.56% on ``VSS`` and ``u_lane0`` 3.04%, because the nearest
``VSS`` pad is at x = 50 um. The rest of each drop is the M7 straps' own
resistance north to south (0.74 ohm a um), which more straps reduce only
slowly.

The figure can move further only with a feed that reaches these pin ends: a
chip grid on M8 that lands on every M7 strap, bumps over them, or partition
pins with more east-west metal. None of them is the top's to change.

Not checked
-----------

- No database was rebuilt with the new grid, and the sign-off command and
  ``scripts/ir/run.sh`` were not run on one. The figures are of r14's cells
  on a regridded copy.
- The band's signal routing on M7 was not re-routed against the denser
  straps. At 4.32 um a VDD and VSS pair (1.184 um) leaves 3.136 um, 49 M7
  tracks, between pairs. DRC of the new straps and V6 arrays was not run.
- The model's other limits stand as in r14: the partitions' grids below their
  pins are not in the mesh, each partition's own drop is added at its worst
  value, and the power rests on the abstract SRAM models (estimates).
