======================================
r05: lane and pivot partition to GDS
======================================

Both partitions went from synthesis to routed GDS with final timing views,
and each had a full ``signoff`` run. The flow is that of commit ``d3a9179``
(lane 8 threads, pivot 4). The lane was built from a copy of that tree taken
before the last change to ``flow/floorplan/partition_pdn.tcl``, which adds
straps over macros narrower than two strap pitches and so does not touch the
lane's banks. A rebuild of the lane from ``d3a9179`` therefore starts again at
its floorplan. The partitions' RTL is unchanged since commit ``f6b59a2``.

.. image:: pictures/lane_final.png
   :width: 45%

.. image:: pictures/pivot_final.png
   :width: 28%


Cause of DRT-0255
-----------------

Every bank and staging-buffer pin is a 24 nm square on M4, and all pins of a
macro stand in one column. Two offsets of that column against the routing
tracks decided whether the router could reach them:

- An M5 track ran through the east banks' pin column (banks at x = 87.176 um,
  track at 87.180 um). Pin access then put a via up onto that one track at
  every pin, and some pins had no way out. No M5 track passes through the
  west column, which is why only the east failed in r03.
- No M4 track ran through any pin centre. The log showed
  ``#macroValidPlanarAp = 0`` and DRT-0419 on all 556 bank pins, so the router
  had no straight access anywhere.

We routed only the east banks' 278 nets on the r03 global-route database, once
for each bank position:

.. list-table::
   :header-rows: 1

   * - East bank x (um)
     - M3 track through pins
     - M5 track through pins
     - Nets with DRT-0255
   * - 87.176 (r03)
     - no
     - yes
     - 12
   * - 87.158 (tried in r03)
     - yes
     - yes
     - 12
   * - 87.140
     - no
     - no
     - 0
   * - 87.149 (adopted)
     - yes
     - no
     - 0

The macro scripts now query the track grids and move each macro a few
nanometres, so that its pin centres sit on M4 tracks, an M3 track runs
through the pins and every M5 track clears them by 6 nm::

   u_row_store.g_bank\[2\].u_bank/u_macro at 87.149 86.784 R0, moved -27 nm across and 6 nm down onto the tracks

The pivot partition's staging buffers had the same fault and got the same
fix. The lane's stacked banks also stand 0.192 um apart now, since abutted
banks left two M4 spacing markers between the upper bank's lowest pin and the
lower bank's obstruction.


Other changes
-------------

- The flow branch of each partition's SDC gives ``scan_en``, ``test_mode`` and
  the scan ports the shift budget (2,000 ps), which removed the false setup
  failures at SE pins that swamped repair in r03. What ``signoff`` reads is
  unchanged.
- Each macro's clock pin gets a clock buffer of its own after the tree,
  instead of hanging on a leaf. This cured a clock slew of 80 ps (limit
  60 ps) at three pins of the pivot partition and a hold miss of -4.7 ps at a
  staging buffer's write data.
- Macros narrower than two strap pitches get their own M5 straps at 2.7 um,
  which took the pivot partition's IR drop from 1.08% to 0.47%.
- Scan stitching puts a port buffer on ``scan_in`` and ``scan_out`` where the
  RTL leaves none, as the electrical check asks.


Figures
-------

Timing in picoseconds. The placed and tree rows hold the test pins as
``signoff`` does. The final row is ``signoff``'s own extracted timing.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Elapsed (min:s)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - lane, placement
     - 2:50
     - -14.1 (TNS -47.2)
     -
     - 123.1
     -
   * - lane, clock tree
     - 3:03
     - 17.5
     - 23.9
     - 127.1
     - 8.7
   * - lane, global route (flow's SDC)
     - 3:18
     - -4.1 (one endpoint)
     - 24.9
     - 109.9
     - 14.9
   * - lane, final
     - 23:43 (detailed route)
     - 8.8
     - 24.6
     - 113.7
     - 11.9
   * - pivot, placement
     - 0:43
     - 109.9
     -
     - 188.1
     -
   * - pivot, clock tree
     - 0:42
     - 61.7
     - 26.6
     - 168.4
     - 14.3
   * - pivot, global route (flow's SDC)
     - 1:56
     - 59.6
     - 28.2
     - 167.4
     - 15.0
   * - pivot, final
     - 16:44 (detailed route)
     - 61.1
     - 21.8
     - 168.6
     - 6.7

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - Lane
     - Pivot
   * - Placed cells (logic at synthesis)
     - 33,084 (25,842)
     - 14,068 (11,838)
   * - Cell area
     - 4,516 um2
     - 2,118 um2
   * - Utilization
     - 56.1%
     - 56.2%
   * - Global route overflow, DRC after routing
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.50%
     - 0.47%
   * - Power (workload, SS)
     - 33.8 mW
     - 19.1 mW
   * - Clock latency, mean from the port
     - 257 ps
     - 195 ps
   * - Clock skew, port skew, clock slew
     - 35 ps, 20 ps, 31 ps
     - 22 ps, 13 ps, 17 ps

The lane's tree is over the partition budget of about 200 ps (r03 had about
240 ps), and its skew of 35 ps is over the 30 ps budget. The latency counts
the SDC's BUFx2 driver on ``clk`` (about 30 ps). The top's tree allows for it.


Sign-off
--------

``signoff run signoff/lane.toml -j 8`` and ``signoff run signoff/pivot.toml -j 4``
first ended in SIGNOFF FAIL, with timing, routing, DRC, LVS, IR drop, clocks
and electrical checks passing. Run again with ``--record`` on the same
databases, once the misses below were listed in ``signoff/pending``, they end
in SIGNOFF OPEN (lane 25 passed, open gatesim and structure; pivot 26 passed,
open gatesim), and their figures are in ``runs/signoff.csv``:

- ``gatesim`` fails all 16 items at both levels. From random and all-ones
  starts, the RTL assertions of the top (``write_packer`` ``beat_limit``,
  ``dispatch`` ``reserve_room_register``) fire at the first clock edge,
  before the registered reset reaches them. In a scratch copy with every
  assertion taken out, ``gatesim`` passes 16 of 16 at both levels, on the
  synthesized and the final netlists.
- ``structure`` (lane): ``pivot_tag[3:0]`` is an input that the lane never
  reads.
- ``record``: ``runs/signoff.csv`` had no row yet, until the second runs.


What is open
------------

- The three misses above, listed in ``signoff/pending``.
- The lane's worst setup at SS is 8.8 ps, on ``load_valid`` into the enable of
  the clock gate ``u_load/u_port_gate``, whose clock arrives about 150 ps ahead
  of the registers. Registering that input would make it robust.
- Hold at FF is 6.7 ps (pivot) and 11.9 ps (lane), close to the 4 to 6 ps by
  which flat timing can be worse inside a block.
- Every figure on a bank or staging-buffer path rests on the macros' typical
  views.
- The kit has no antenna rules, so antennas were not judged.
