# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros, in a 530 x 176 um outline. A revision for a 508.8 x 176 um
outline, which cedes the east strip to a neighbouring block, is built from the
base's databases as an ECO.

![Routed top with its partitions (r18)](runs/pictures/row_update_engine_r18_final.png)

## Status

Not signed off, and release 1.0 has not been made. The top's figures are of
r18 (built at `3dcda0b`), the ceded revision's of r20 (the strip edit of
r18's top), the partitions' of r21 (rebuilt with the lanes' hold ages and the
wider M6 straps), and the testbench figures of the commit that holds this
README. The top has not yet been built on the r21 partitions.

- The top's r18 sign-off fails only on its open items: setup (+33.4 ps at SS),
  hold (+8.2 ps at FF), routing, DRC and LVS pass, as do flat timing over all
  levels (+31.6 ps) and the clocks over all levels (`clk` 592.2 ps against
  600 ps, skew 67.6 ps against 100 ps). Open: 4 lane input pins over their
  150 ps slew limit, and static IR drop.
- IR drop: the r18 grid drops 4.95% at the top's grid against 2% (`scripts/ir`
  and the sign-off command alike). The grid change of r19 (the partitions' M6
  straps at 0.544 um every 2.7 um, M6 bridges across the channels) reads
  1.52% and 1.40% in the model. Its partition half is built (r21); its top
  half is in the scripts and not yet in a routed top.
- The partitions, r21: the pivot partition passes sign-off (27 checks, setup
  +71.4 ps, hold +6.3 ps); the lane misses setup by 2.5 ps on one input
  port path into a clock gate's enable, where r18's lane read +8.8 ps.
- The ceded revision is now an edit of the base's final layout, which keeps
  the base's cells, clock tree and scan chains and routes again (about 45
  minutes where the full rebuild took 2.5 hours). On r18 (r20): SIGNOFF OPEN with
  the base's two open items, and its own pin, strip, partition, scan, flat
  timing and clock checks pass.

## Targets and results

Base outline, 530 x 176 um. The ceded column is the 508.8 x 176 um revision.

| Target | Specification | Base | Ceded revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | top +33.4 ps (signoff, r18); flat over all levels +31.6 ps (r18); lane -2.5 ps on 1 endpoint (signoff, r21); pivot +71.4 ps (signoff, r21) | +33.4 ps (signoff, r20); flat +30.9 ps | r18, r20, r21 |
| Hold at FF | 8 ps uncertainty | top +8.2 ps (signoff, r18); flat +7.2 ps (r18); lane +7.3 ps (r21); pivot +6.3 ps (r21) | +8.2 ps (signoff, r20); flat +7.2 ps | r18, r20, r21 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | `merge_rate` 0.9503 (`+test=workload +seed=1`); seeds 1 to 20: mean 0.9434, worst 0.9027 (seed 4), 13 under 0.95. In the specification's condition: mean 0.9637, worst 0.9332 (seed 4), under 0.95 also at seed 17 | same RTL | testbench, `scripts/merge_rate` |
| Dependent descriptors | measured, no target | 0.4597 (`+test=dependent +seed=2`) | same RTL | testbench |
| Forwarding loop | at most 10 cycles | 9 registers; 169 bound pivots, 166 direct, 3 stored behind a continuation (listed) | same RTL | `scripts/loop`, coverage case monitor |
| Cells | lane 44,000, pivot 38,000, top 74,000 (limits) | top 37,338 at synthesis, 34,915 logic cells (signoff, r18); lane 28,405 (r21); pivot 12,265 (r21) | the base's netlist | r18, r21 |
| SLVT share | at most 35% | top 11.1% (final, r18); lane 24.2%; pivot 2.6% (final, r21) | the base's cells | r18, r21 |
| Utilization at placement | lanes 53%, pivot 52% | top band 35.7% (r18); lane 52.5%; pivot 52.3% (r21) | not placed again | r18, r21 |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | `clk` 592.2 ps at SS, `axi_clk` 554.7 ps; skew 67.6 ps at SS (r18); lane's own tree 225.1 ps mean at SS against its 200 ps budget, pivot's 178.9 ps (r21) | `clk` 592.2 ps, `axi_clk` 554.7 ps, skew 67.6 ps (r20) | r18, r20, r21, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | over the levels (`scripts/ir`, r18): top's grid 4.95% (VDD) and 3.71% (VSS), 5.40% with the pivot partition's own drop; 1.52% and 1.40% in the model with r19's grid; partitions lane 0.60% and 0.57%, pivot 0.38% and 0.36% (r21) | as the base: 4.95% and 3.71% at the top's grid (`scripts/ir`, r20) | r18, r19, r20, r21 |
| DRC, LVS | clean | top clean (r18); partitions clean (r21) | clean (r20) | r18, r20, r21 |
| Outline | 530 x 176 um (93,280 um2); ceded 508.8 x 176 um (89,548.8 um2) | 530 x 176 um | 508.8 x 176 um, south and west pins unchanged, trace pins on x = 508.8 um, strip empty, partitions equal to the base's (final layout) | r20, `scripts/ceded` |
| Line and branch coverage | at least 90% | 99.9% of lines, 99.8% of branches over 12 runs | same RTL | `scripts/coverage` |

The run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures of the last recorded sign-off run of each level.

## Closed and open

Closed:

- Flat timing over all levels (r18, `scripts/flat`): the register ahead of
  the fill multiplexer took the miss of -39.8 ps to +31.6 ps.
- The clocks over all levels (r18, `scripts/clocks`): 592.2 ps and 67.6 ps of
  skew, where r14 read 611.9 ps and 115.6 ps.
- The top's setup (+33.4 ps, r18), with the lanes' outputs registered where
  they enter the band, and its routing, DRC and LVS, with the router's
  patches kept.
- Review finding V2: each held row in a lane counts its own 48 cycles from
  the HOLD that held it, and the `holds` test passes (r21).
- Pivots named 1 to 13 cycles before their row's first compare are held in
  their lane and captured, and a one-target next pivot whose descriptor ends a
  cycle before that compare is captured too (review finding V1).
- The partitions' views are written at an ideal input edge and at the top's
  guaranteed 150 ps edge, and carry that edge as their inputs'
  max_transition.

Open, each in `signoff/pending` with its figure:

- IR over the levels (r18): 4.95% at the top's grid against 2%, and the
  sign-off command's own check, which puts each partition's power at its
  centre, stays a `tool:` row. The r19 grid reads 1.52% in the model and is
  not yet in a routed top.
- 4 lane input pins over their 150 ps slew limit at the top (r18), each a
  single load 110 um from a BUFx24. The ECO rounds now place a repeater
  halfway on such a net; not yet built at the top.
- Three bound pivots over the 10-cycle forwarding limit, each stored behind a
  continuation of the same pivot.

Open and listed, with no pending row:

- The merge rate is under 0.95 at seeds 4 and 17 in the specification's
  condition: a lane with two targets of the next descriptor resident waits
  for its third before it swaps pairs, which the plan's swap rule asks for.
- The lane's own tree, 225.1 ps mean at SS against the plan's 200 ps (r21);
  the clocks over all levels meet their limits.
- Mutants that survive the sign-off draws are listed with their reasons in
  `doc/verification.rst`.

## Release

Release 1.0 has not been made: it needs both outlines signed off, or their
misses listed after three attempts, from one clean `make signoff` with an
empty build folder. `signoff run --release` has not been run on either
configuration.

## Test

```
make ci
```

This is what `.ci/run` calls. It checks the RTL list, runs the sign-off
command's design and testbench checks at each level, measures line and branch
coverage over every testbench run, runs the four-state reset simulation, takes the lane and the pivot partition
through global placement and the top through synthesis, runs the early
sign-off on each level, checks the placed lane's macros, floorplan and scan
chains, and runs the mutants of the top.

## Tools

- OpenROAD-flow-scripts with the ASAP7 platform, found through `FLOW_HOME`
  (`/opt/orfs/flow` by default)
- Yosys with `read_slang` built in
- Verilator and Icarus Verilog
- OpenSTA (`sta`), for flat timing across the levels
- KLayout and its Python module, for the layout pictures
- NumPy, for the IR check over the levels (`scripts/ir`)
- rumur, for the protocol models (`make model`)
- the installed `signoff` command, which is the project's sign-off

## Make targets

| Target | Does |
|---|---|
| `make` | every level through global placement |
| `make lane`, `make pivot`, `make row_update_engine` (`make top`) | one level through global placement and placed timing |
| `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one stage of one level |
| `cts-LEVEL`, `route-LEVEL`, `final-LEVEL` | the back end of a level: clock tree, routing, GDS and final views |
| `views-lane`, `views-pivot` | a partition's abstract LEF and Liberty views from its final layout, which the top reads |
| `views-placed-lane`, `views-placed-pivot` | the same from the placed database, for CI |
| `check-LEVEL` | the placed level against the floorplan and scan targets |
| `make handoff`, `handoff-LEVEL` (`handoff-top`, `handoff-ceded`) | the hand-off views of every level and outline, or of one, in `build/handoff/LEVEL` |
| `make eco` | the ceded-strip revision to GDS, in `build/row_update_engine_ceded` |
| `eco-route`, `eco-final` | one stage of the ceded revision |
| `eco-checks` | the ceded revision's pins, strip and partitions against the base |
| `make signoff` | every level and the ceded revision to GDS, `signoff` on each, and the own checks, up to three items at once |
| `make ci` | the CI steps above |
| `make model` | the protocol models (outside CI, about six minutes) |
| `clean`, `clean-LEVEL` | removes what the flow wrote |

Every stage reruns only when the content of its inputs changes. The threads of
each level's runs are pinned (lane 8, pivot 4, top 8, ceded revision 8), since
results depend on the count. `make signoff` runs these own checks beside the builds and
`signoff` runs that they read: the RTL list,
the four-state reset simulation (`scripts/fourstate`), the forwarding loop's
register count (`scripts/loop`), floorplan, utilization, channel, pin and SLVT
targets (`scripts/check_floorplan.py`), a shift through every scan chain of the
final netlists (`scripts/scan`), flat timing across the levels
(`scripts/flat`), clock insertion, skew and slew over all levels
(`scripts/clocks`) and the static IR drop over the levels (`scripts/ir`). For
the ceded revision it runs the floorplan, scan, flat timing, clock and IR checks
again, and compares its pins, its empty strip and its partitions with the base
(`scripts/ceded`).

`scripts/ir` stands in for the sign-off command's IR check at the top, which
puts each partition's whole power on one node of its abstract. It solves the
top's grid from the final database with each partition's power, from the
partition's own sign-off run, spread over that partition's M6 supply pins by
area, and the top's cells at their rails with the power of the top's own run.
The feed points are those of `[power] sources` and the resistances those of
the kit's extraction rules. The partition's own drop is then added at its
pins. The sum must stay within 3% and the top's grid within its 2%. With the
partitions' current left out it reads the sign-off check's case within 0.06
points (`runs/r14_ir_over_levels.rst`). The ceded revision is judged the same
way from its own final database and sign-off run, fed at the base's points
(`scripts/ir/run.sh --config signoff/row_update_engine_ceded.toml`).
