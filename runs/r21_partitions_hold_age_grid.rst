==============================================================
r21: partitions with the lanes' hold ages and wider M6 straps
==============================================================

Both partitions were rebuilt in a build folder of their own, 8 threads for the
lane and 4 for the pivot partition, with two changes since r18:

- the lane's hold ages (design review row V2): each slot of its context and
  each plan record of its merge counts its own 48 cycles from the HOLD that
  held it, in place of one timer that every HOLD restarted
- the partitions' M6 supply straps at 0.544 um every 2.7 um (0.288 um every
  5.4 um before), the partition half of the grid change of r19

The route stage's extraction now runs in a child OpenROAD session, so that the
routing session keeps the router's patches and needs no last detailed route.
The top was not rebuilt on these partitions in this run.

RTL checks on the revision
--------------------------

- ``holds`` test (seeds 21 and 22): passes. Twelve rejected HOLDs move the
  row's first write by -10 and +21 cycles against one HOLD (r18: +287 and
  +302).
- ``scripts/merge_rate``, seeds 1 to 20: ``merge_rate`` 0.9503 at seed 1,
  mean 0.9434, worst 0.9027 (seed 4); in the specification's condition mean
  0.9637, worst 0.9332 (seed 4), 0.9498 at seed 17.
- Lane unit bench: all 17 runs pass. Sign-off's design and bench checks pass
  at the lane and the top.
- ``scripts/coverage``: 99.9% of lines and 99.8% of branches, the listed miss
  ``limit_violations`` 3 unchanged.
- Mutants of the top's draw: 2 survivors (21 and 26), as before.

Lane
----

The first build read setup +1.5 ps at SS in the flow's final report and
-2.5 ps in sign-off, on one input port path::

    fail setup/func/SS: -0.002468 ns (at least 0), pivot_valid to u_load/u_pivot_gate.u_cell/ENA; 1 of 9003 endpoints miss

r18's lane read +8.8 ps at sign-off. The lane's ECO round repaired setup only
below 0 ps, so a path that the flow's extraction reads a few picoseconds
better than sign-off's is left. The round now repairs setup to a 10 ps margin
(``flow/lane/backend.mk``), and the lane was built again from its clock tree.

The second build changed nothing on that path. Its ECO round read +8.7 ps
before the repair and -0.5 ps on the routes after it, the final report +1.5 ps,
and sign-off the same path at -2.5 ps::

    SIGNOFF FAIL lane (not signed off): 26 passed; failed: slack
    fail setup/func/SS: -0.002471 ns (at least 0), pivot_valid to u_load/u_pivot_gate.u_cell/ENA; 1 of 9003 endpoints miss

The path is short, and its cost is where it sits in the tree::

    0.9419   input external delay (0.7 ns after the port registers' reference)
    1.0030   hold7661/Y (BUFx2_ASAP7_75t_R), +45.7 ps, a hold buffer
    1.0323   u_load/u_pivot_gate.u_cell/ENA
    1.1237   the clock gate's CLK, about 100 ps earlier in the tree than the
             port registers, less 30 ps uncertainty and 63.8 ps of gate setup

The clock gate takes the clock near the tree's root, so the port's budget,
counted from the port registers, leaves the enable about 90 ps, and the hold
buffer that the input needs at FF takes half of it. Repair does not trade the
hold buffer for setup. The fix lies in the lane: a registered enable for the
pivot beat gate, or the gate's clock taken later in the tree. Neither is in
this build, and the lane stays listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - lane r18
     - lane r21
   * - verdict
     - PASS (27)
     - FAIL (26 passed, setup)
   * - setup at SS
     - +8.8 ps
     - -2.5 ps (1 endpoint)
   * - hold at FF
     - +5.5 ps
     - +7.3 ps
   * - IR drop VDD, VSS
     - 0.62%, 0.61%
     - 0.60%, 0.57%
   * - mean clock arrival at the port registers, SS
     - 217.8 ps
     - 225.1 ps
   * - cells at synthesis
     - 28,317
     - 28,405
   * - utilization at placement, SLVT share at final
     - 52.2%, 24.7%
     - 52.5%, 24.2%
   * - power
     - 33.36 mW
     - 33.47 mW

The hold ages add 88 cells at synthesis.

Pivot partition
---------------

::

    SIGNOFF PASS pivot: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - pivot r18
     - pivot r21
   * - setup at SS
     - +75.5 ps
     - +71.4 ps
   * - hold at FF
     - +7.7 ps
     - +6.3 ps
   * - IR drop VDD, VSS
     - 0.45%, 0.47%
     - 0.38%, 0.36%
   * - mean clock arrival at the port registers, SS
     - 172.4 ps
     - 178.9 ps
   * - power
     - 19.54 mW
     - 19.55 mW

The wider straps lower the partition's own drop, as r19 expected.

Not run
-------

- The top on these partitions, with r19's channel bridges: not built. The IR
  over the levels with both halves of the grid change is therefore still the
  model's figure of r19.
- A lane that passes sign-off with the hold ages: the fix of the enable path
  above is not made.
