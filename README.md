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

![Routed top with its partitions (r22)](runs/pictures/row_update_engine_r22_final.png)

## Status

Release 1.0.1 (see Release). Both outlines pass sign-off. The lane, the pivot
partition and the top each give SIGNOFF PASS, and every own check of the base
passes, in the release build r23, one uninterrupted `make signoff` from an
empty folder, which reproduced r22's databases bit for bit. The ceded
revision, the strip edit of that top with its new repair rounds, gives
SIGNOFF PASS (31 checks), and its pin, strip, partition, target, scan, flat
timing, clock and IR checks pass. It was built by `make eco-final` on r22's
build, equal to r23's, and not by that `make signoff`, whose ceded items ran
an earlier form of the edit and fail (r23 record).

- Top (r22, r23): setup +15.7 ps at SS, hold +4.8 ps at FF, routing, DRC and
  LVS clean, 171.6 mW. The sign-off command's IR check reads 1.69% against 2%.
- Over the levels (r22, r23): flat timing +20.6 ps at SS and +5.8 ps of hold
  at FF; `clk` insertion 592.5 ps against 600 ps and 59.3 to 67.9 ps of skew;
  static IR 1.29% (VDD) and 1.39% (VSS) at the top's grid, 1.94% at worst with
  a partition's own drop (`scripts/ir`).
- Partitions (r22, r23): the lane +10.5 ps and +8.6 ps, the pivot partition
  +71.4 ps and +6.3 ps.
- Ceded revision (r23): setup +16.9 ps, hold +8.5 ps, no pin over its slew
  limit (the worst lane input pin at 149.9 ps against 150 ps). Flat timing
  over all levels reads +22.5 ps of setup and 0.0 ps of hold at SS, which
  passes with no margin on a lane's fill output into the top (listed).

## Targets and results

Base outline, 530 x 176 um. The ceded column is the 508.8 x 176 um revision.

| Target | Specification | Base | Ceded revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | top +15.7 ps (signoff); flat over all levels +20.6 ps; lane +10.5 ps; pivot +71.4 ps | +16.9 ps (signoff); flat +22.5 ps | r22, r23 (ceded) |
| Hold at FF | 8 ps uncertainty | top +4.8 ps (signoff); flat +5.8 ps; lane +8.6 ps; pivot +6.3 ps | +8.5 ps (signoff); flat +8.5 ps at FF, 0.0 ps at SS (listed) | r22, r23 (ceded) |
| Sustained merge rate | at least 0.95 entries per lane per cycle | `merge_rate` 0.9503 (`+test=workload +seed=1`); seeds 1 to 20: mean 0.9434, worst 0.9027 (seed 4), 13 under 0.95. In the specification's condition: mean 0.9637, worst 0.9332 (seed 4), under 0.95 also at seed 17 | same RTL | testbench, `scripts/merge_rate` |
| Dependent descriptors | measured, no target | 0.4597 (`+test=dependent +seed=2`) | same RTL | testbench |
| Forwarding loop | at most 10 cycles | 9 registers; 169 bound pivots, 166 direct, 3 stored behind a continuation (listed) | same RTL | `scripts/loop`, coverage case monitor |
| Cells | lane 44,000, pivot 38,000, top 74,000 (limits) | top 37,338 at synthesis, 34,915 logic cells; lane 28,404; pivot 12,265 | the base's netlist | r22 |
| SLVT share | at most 35% | top 11.9%, lane 24.1%, pivot 2.6% (final) | the base's cells | r22 |
| Utilization at placement | lanes 53%, pivot 52% | top band 35.6%; lane 52.5%; pivot 52.3% | not placed again | r22 |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | `clk` 592.5 ps at SS, `axi_clk` 571.4 ps; skew 59.3 ps at SS, 67.9 ps at FF; lane's own tree 224.2 ps mean at SS against its 200 ps budget, pivot's 178.9 ps | `clk` 590.5 ps, `axi_clk` 570.8 ps, skew 63.3 ps at worst (the base's tree) | r22, r23 (ceded), `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | sign-off command at the top 1.69% (VDD), 1.61% (VSS); over the levels (`scripts/ir`) top's grid 1.29% and 1.39%, worst with a partition's own drop 1.94% (VSS, u_lane0); lane 0.60%, pivot 0.38% | sign-off command 1.69% (VDD), 1.61% (VSS); `scripts/ir` top's grid 1.28% and 1.32%, 1.94% at worst | r22, r23 (ceded) |
| DRC, LVS | clean | every level clean | clean | r22, r23 |
| Outline | 530 x 176 um (93,280 um2); ceded 508.8 x 176 um (89,548.8 um2) | 530 x 176 um | 508.8 x 176 um, south and west pins unchanged, trace pins on x = 508.8 um, strip empty, partitions equal to the base's (final layout) | r23, `scripts/ceded` |
| Line and branch coverage | at least 90% | 99.9% of lines, 99.8% of branches over 12 runs | same RTL | `scripts/coverage` |

The run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures of the last recorded sign-off run of each level.

## Closed and open

Closed:

- Every level of the base passes sign-off from one uninterrupted `make
  signoff` in an empty build folder (r23), with every own check of the base.
- The ceded revision passes sign-off (r23). The strip edit now runs up to two
  repair rounds when its new routes leave a slew pin, a setup miss or hold
  under the base's margin. r22's 3 lane input pins over 150 ps and its flat
  hold miss of -1.1 ps are gone, and their pending rows with them.
- IR over the levels (r22): the partitions' M6 straps at 0.544 um every 2.7 um
  and M6 bridges across the top's channels take the worst drop from 5.40% to
  1.94%, and the sign-off command's own check passes.
- The lane's setup miss on `pivot_valid` (r21): the pivot beat registers take
  their entry in every cycle (r22, +10.5 ps).
- Flat timing and the clocks over all levels (since r18).
- Review findings V1 and V2, and the partitions' views at the top's
  guaranteed 150 ps input edge.

Open, in `signoff/pending` with its figure:

- Three bound pivots over the 10-cycle forwarding limit, each stored behind a
  continuation of the same pivot. The lane that merges such a row holds the
  continuation in its fill pair and has no pivot slot, so a fix needs a change
  to the lanes' pair rules or to the sequencer's part of the requirement
  (design review H3).

Open and listed, with no pending row:

- No single `make signoff` has yet built and signed off both outlines: r23's
  ran the first form of the repair round, whose ceded build was stopped.
- The ceded revision's flat hold at SS is 0.0 ps on a lane's fill output into
  the top's fill register, which the lanes' views read with at least 11.9 ps.
- The merge rate is under 0.95 at seeds 4 and 17 in the specification's
  condition: a lane with two targets of the next descriptor resident waits
  for its third before it swaps pairs, which the plan's swap rule asks for.
- The lane's own tree, 224.2 ps mean at SS against the plan's 200 ps (r22);
  the clocks over all levels meet their limits, with 7.5 ps to spare.
- Mutants that survive the sign-off draws are listed with their reasons in
  `doc/verification.rst`.

## Release

Release 1.0.1 is the commit tagged `v1.0.1`. It is release 1.0 with the ceded
revision signed off, and its figures come from the build r23
(`runs/r23_release_build.rst`):

- The base's layouts are r22's. r23 ran `make signoff` once, uninterrupted,
  in a fresh clone of `c71f211` with an empty build folder, and every database
  of the lane, the pivot partition and the top came out with r22's SHA-256
  (the GDS files differ only in their date fields).
- The ceded revision is the edit of `6841eea`, run by `make eco-final` on a
  copy of r22's build and signed off there with its own checks. The ceded
  build of r23's `make signoff` ran the edit of `c71f211`, whose one repair
  round left a hold miss in its trial, so it was stopped 18 seconds in, and
  the 10 ceded items of that run fail (22 passed).
- The commits after `6841eea` change documents, `signoff/pending`, the ceded
  rows of `runs/signoff.csv` and the case monitor's figures only.

| Configuration | `make signoff` item (r23) | `signoff run --release` |
|---|---|---|
| `lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS |
| `pivot` | SIGNOFF PASS, 28 checks | SIGNOFF PASS |
| `row_update_engine` | SIGNOFF PASS, 30 checks | SIGNOFF PASS |
| `row_update_engine_ceded` | stopped (first form of the edit); SIGNOFF PASS, 31 checks, from `make eco-final` at `6841eea` | SIGNOFF PASS (build of `6841eea`) |

`make handoff` wrote the views of the lane, the pivot partition and the top
from r23, and of the ceded revision from the build of `6841eea`, each with a
manifest.

Release 1.0 (tag `v1.0`) had the same base, from the build r22, and the ceded
revision open on 3 slew pins.

To reproduce release 1.0.1, check out `v1.0.1`, link `build` to an empty
folder and run:

```
make signoff
make handoff
signoff run signoff/NAME.toml --release --out build/release/NAME
```

The whole build takes about seven hours on 15 cores. In r23 the three levels
took 3.9 hours to the top's final stage, and on the copy of r22's build the
ceded edit with its two repair rounds took 2.0 hours and its sign-off run 47
minutes, on a machine busy with other runs.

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

`scripts/ir` adds to the sign-off command's IR check at the top, which puts
each partition's whole power on one node of its abstract. It solves the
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
