=========================================================================
r14: IR drop over the levels, with each partition's power on its own pins
=========================================================================

The sign-off command's IR check at the top puts each partition's whole power,
from the partition's own run, on one M1 node at the partition's centre. The
abstract has no wiring there, so the current crosses the band's rails to reach
it, and the check reads 35.2% on ``VDD`` and 6.2% on ``VSS``. Without the
partitions' runs it reads the top's own cells alone, at 1.89% and 1.78%.
Neither figure judges the block, so the row stays a ``tool:`` row, and
``scripts/ir`` now stands in for it in ``make signoff`` (item ``ir_drop``).
This record is its first run, on r14's top database and the partitions' r14
sign-off runs, copied into another build folder.

The check
---------

- OpenROAD reads the top's final database (``[files] odb`` of
  ``signoff/row_update_engine.toml``) and writes every special wire and via of
  ``VDD`` and ``VSS`` with its cut count, the partitions' supply pins as placed,
  and each cell's supply pin. The pin shapes are compared in number with the
  partitions' views named under ``[[macro]]``.
- Each rail is a resistor mesh. Metals take the sheet resistance of the kit's
  extraction rules (M1 0.563, M2 0.535, M5 0.456, M6 0.380 and M7 0.400 ohm a
  square), and cuts the platform's RC settings (17.2 ohm on V1 to V3, 11.8 ohm
  on V4 and V5, 8.2 ohm on V6), divided by the cut count. An M1 rail and the
  M2 rail over it, which a via array joins along their whole length, count as
  one strip of both conductances.
- A partition's M6 supply pins are drawn as metal, because the top's V6
  arrays land on them. Its power from its own run (``power_mw``) is spread over
  its pin shapes in proportion to their area, evenly along each pin at nodes
  0.54 um apart. ``--spread vias`` shares it out over the top's vias onto the
  pins by their cuts instead.
- The top's own cells draw the power of the top's sign-off run
  (``power/instances.tsv``: the workload ``test=workload,seed=1``, mode
  ``func``, SS), at their rail pins. The check stops if those cells and the
  partitions do not add up to the run's total, or if any run is not of the
  current database.
- The feed points are the 154 per rail of ``[power] sources``, unchanged,
  held at the supply.
- Conjugate gradients solve each mesh to a residual of 1e-10, and the current
  out of the feed points must equal the current drawn. The partition's own
  drop per rail (``drop/VDD``, ``drop/VSS`` of its run) is added to the worst
  node on its pins. The limits are 3% for the sum and the top's 2% for the
  worst node of the top's grid.

The whole check takes 19 s (8 s of it in OpenROAD) on one thread.

With the partitions' current set to zero the check reads the case that the
sign-off command measured without the partitions' runs, on the same database:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``scripts/ir``
     - sign-off check
   * - ``VDD``
     - 1.944%
     - 1.89%
   * - ``VSS``
     - 1.826%
     - 1.78%

With the database's layer values in place of the extraction rules (M1 1.27
and M2 0.83 ohm a square, the platform's correlation figures) it read 2.18%
and 2.01%, further from the sign-off figures.

Result
------

``scripts/ir/run.sh`` on r14:

::

    IR rail where          mW points   top %            at (um)  own % total % limit  verdict
    IR VDD  top         16.84  52892 102.073   (272.61, 168.18)      - 102.073   2.0  FAIL
    IR VDD  u_lane0     34.67   4560   3.980   (111.10, 157.38)  0.580   4.561   3.0  FAIL
    IR VDD  u_lane1     34.67   4560   3.307   (151.58, 151.98)  0.580   3.888   3.0  FAIL
    IR VDD  u_lane2     34.67   4560   6.852   (283.38, 168.18)  0.580   7.432   3.0  FAIL
    IR VDD  u_lane3     34.67   4560   3.869   (396.37, 151.98)  0.580   4.449   3.0  FAIL
    IR VDD  u_pivot     19.49   1680 102.073   (272.61, 168.18)  0.450 102.523   3.0  FAIL
    IR VSS  top         16.84  52892   5.444   (498.64, 119.19)      -   5.444   2.0  FAIL
    IR VSS  u_lane0     34.67   4560   4.579     (9.37, 119.19)  0.556   5.135   3.0  FAIL
    IR VSS  u_lane1     34.67   4560   3.498   (224.63, 124.59)  0.556   4.054   3.0  FAIL
    IR VSS  u_lane2     34.67   4560   4.954   (385.65, 119.19)  0.556   5.510   3.0  FAIL
    IR VSS  u_lane3     34.67   4560   5.444   (498.64, 119.19)  0.556   6.000   3.0  FAIL
    IR VSS  u_pivot     19.49   1680   3.853   (269.37, 124.59)  0.469   4.322   3.0  FAIL
    IR FAIL row_update_engine: 12 rows, 12 over the limit

The worst of the top's own cells read 11.82% on ``VDD`` at (253.29, 34.29),
in the band under the pivot partition, and 2.57% on ``VSS``. With
``--spread vias`` the figures move little (``VDD`` lanes 3.2 to 7.4%, pivot
101.6%; ``VSS`` 3.4 to 4.8%).

A drop over 100% has no physical meaning in a linear model. It says that the
pivot partition's ``VDD`` pins are not fed from above:

.. list-table::
   :header-rows: 1

   * - Partition
     - M7 straps on its ``VDD`` pins
     - with a feed point
     - M7 straps on its ``VSS`` pins
     - with a feed point
   * - each lane
     - 9 or 10
     - 3
     - 9 or 10
     - 3
   * - ``u_pivot``
     - 3 (x = 241.32, 252.12, 262.92)
     - none
     - 4
     - 1 (x = 251.48)

The ``VDD`` bump at x = 275 um feeds the strap at 273.72 um, which passes
0.57 um east of the end of the pivot partition's pins (272.88 um) and lands on
the channel's M6. The bump at x = 225 um feeds the straps at 219.72 and
230.52 um, west of the pins' start at 235.08 um. The pivot partition's 30.9 mA
therefore runs down three M7 straps, about 93 ohm each over the 126 um to the
band, and through the band to the nearest feed points. The lanes are fed on 3
of their straps per rail, and the M7 straps with the M6 pins make a mesh of
about 7 to 8 ohm a square per rail over them. At a lane's 55 mA that mesh
drops 3.3 to 6.9% on ``VDD`` and 3.5 to 5.4% on ``VSS`` between the feed
points.

The sign-off check sees the same band. In its own ``ir/VDD.voltage.csv`` of
the run below, the band's cells at (250.4, 34.29) are at 0.5444 V, a drop of
13.6%, against 11.8% here. Only its 35.2% at the pivot partition's centre node
comes from the single node. The top's grid, fed at these points, does not meet
the budget with the partitions' current, and the IR figure of 1.89% that the
top's own cells gave said nothing about that.

Failing on purpose
------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Printed
     - Exit
   * - ``build/signoff/pivot/report.json`` moved aside
     - ``IR FAIL: build/signoff/pivot/report.json not found``
     - 1
   * - ``--scale u_lane0=20`` (693.4 mW)
     - ``u_lane0`` 79.3% on ``VDD`` and 91.0% on ``VSS`` at the top,
       ``IR FAIL``
     - 1
   * - every partition at ``--scale NAME=0``
     - all 12 rows pass (1.944% and 1.826%), ``IR PASS``
     - 0

The sign-off check again
------------------------

``signoff run signoff/row_update_engine.toml --only ir,power --out
build/signoff_ir -j 4`` (signoff 1.6d), with the partitions' r14 runs in
``build/signoff``, took 5 min 50 s:

::

    PASS  power        4 of 4 items passed, 163 s
            note: each lane counts with the 34.67 mW of its own run
            note: each pivot counts with the 19.49 mW of its own run
    OPEN  ir           0 of 2 items passed, 346 s
            fail drop/VDD: 35.201 % (at most 2), 222 mV at u_pivot (253.98, 106.077)
            fail drop/VSS: 6.2273 % (at most 2), 39.2 mV at u_lane1 (173.496, 105.693)
    figures: power_mw=175.01
    SIGNOFF PARTIAL row_update_engine (not signed off): 1 passed; open: ir

The installed version still places each partition's power on one node.

Not checked
-----------

- The partitions' grids below their M6 pins (their M5 straps and rails) are
  not in the top's mesh, because the abstract does not show them. They would
  carry some current between the top's straps, so the figures over the
  partitions are on the high side.
- The partition's own drop is added at its worst value to the top's worst
  node on its pins, although the two need not be at one place.
- The sign-off figures of the partitions' own drop come from runs that feed
  every pin shape at the supply.
- Power is an estimate: each SRAM is counted at a fixed power, and the
  workload gives no glitch power.
- The feed model is the chip's bumps as ``[power] sources`` states them. A chip
  grid on M8 that lands on every M7 strap was not tried.
- Current density is not judged.
