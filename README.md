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

![Routed top with its partitions (r14)](runs/pictures/row_update_engine_r14_final.png)

## Status

Not signed off, and release 1.0 has not been made. The partitions' figures below are of
r18 (lane at `3f6220e`, pivot partition at `2fe819a`), the testbench figures of
the commit that holds this README, and the top's sign-off figures of r14
(`ac28f58`). The top's rebuild on the current RTL and flow (r18) was in its
route stage, in its last detailed route after two ECO rounds, when this
README was written, and it has no final stage or sign-off run.

- Both partitions pass sign-off on the current RTL and flow (SIGNOFF PASS,
  27 checks each, r18): lane setup +8.8 ps and hold +5.5 ps, pivot partition
  +75.5 ps and +7.7 ps.
- The top's r18 route stage read setup +7.1 ps and hold -6.2 ps on its first
  extraction, +28.1 ps and +4.0 ps after the first ECO round and +31.1 ps and
  +8.4 ps after the second, with 4 pins over the slew limit (r14: -38.0 and
  -18.5 ps at first, -18.3 and +8.7 ps at the end). With the spine at double width and
  spacing the lanes' extracted clock arrival is 12 to 17 ps after the
  balance's estimate (r14: about 64 ps).
- The top's last full sign-off run (r14) failed on routing, LVS and DRC from
  dropped router patches and was open on setup, slew and IR. The patch fix,
  the registered lane outputs, the views at the top's guaranteed input edge,
  the spine's wider wires with the balance on the extracted routes and the
  denser M7 grid are all in r18's top, which has no sign-off run yet, so the
  r14 rows in `signoff/pending` stand.
- The ceded revision has been taken through global routing on the r18 base
  (no overflow, setup at SS +47.0 ps, r18) and on a copy of the r14 base
  (`runs/r16_ceded_strip_eco.rst`). It has no final layout.

## Targets and results

Base outline, 530 x 176 um. The ceded column is the 508.8 x 176 um revision.

| Target | Specification | Base | Ceded revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | lane +8.8 ps, pivot +75.5 ps (signoff); top -18.3 ps on 11 endpoints (signoff, r14); flat over all levels -39.8 ps (r14) | +47.0 ps at global route on the r18 base (r18); +49.2 ps on r14's (r16) | r18, r14, r16 |
| Hold at FF | 8 ps uncertainty | lane +5.5 ps, pivot +7.7 ps (signoff); top +3.1 ps (r14); flat +6.5 ps (r14) | +3.9 ps at global route (r18) | r18, r14, r16 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | `merge_rate` 0.9503 (`+test=workload +seed=1`); seeds 1 to 20: mean 0.9434, worst 0.9027 (seed 4), 13 under 0.95. In the specification's condition: mean 0.9637, worst 0.9332 (seed 4), under 0.95 also at seed 17 | same RTL | testbench, `scripts/merge_rate` |
| Dependent descriptors | measured, no target | 0.4597 (`+test=dependent +seed=2`) | same RTL | testbench |
| Forwarding loop | at most 10 cycles | 9 registers; 169 bound pivots, 166 direct, 3 stored behind a continuation (listed) | same RTL | `scripts/loop`, coverage case monitor |
| Cells | lane 44,000, pivot 38,000, top 74,000 (limits) | lane 28,317, pivot 12,265, top 37,344 at synthesis | not built | r18 |
| SLVT share | at most 35% | lane 24.7%, pivot 2.6% (final, r18); top 11.4% (final, r14) | not built | r18, r14 |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.2%, pivot 52.4% (r18); top band 33.9% (r14) | band 33.9% (r16) | r18, r14, r16 |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | `clk` 611.9 ps at SS (over), `axi_clk` 518.5 ps; skew 98.9, 106.5 and 115.6 ps at SS, TT and FF (r14); lane's own tree 217.8 ps mean at SS against its 200 ps budget, pivot's 172.4 ps (r18) | not measured | r14, r18, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | lane 0.62%, pivot 0.47% (r18); over the levels (`scripts/ir`) 102% on r14's grid, 4.94% (VDD) and 3.84% (VSS) estimated for the 4.32 um M7 grid | not measured | r18, r14, r15 |
| DRC, LVS | clean | lane and pivot clean (r18); top not clean in r14 (dropped router patches), clean in r13 | not built | r18, r14, r13 |
| Outline | 530 x 176 um (93,280 um2); ceded 508.8 x 176 um (89,548.8 um2) | 530 x 176 um | 508.8 x 176 um, south and west pins unchanged, trace pins on x = 508.8 um, strip empty (placed database) | r16, `scripts/ceded` |
| Line and branch coverage | at least 90% | 99.9% of lines, 99.8% of branches over 12 runs | same RTL | `scripts/coverage` |

The run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures of the last recorded sign-off run of each level.

## Closed and open

Closed at r18:

- The pivot partition's placed database keeps its macro keep-outs: cells that
  placement left in a hard blockage are moved out before it is written.
- The partitions' views are written at an ideal input edge and at the top's
  guaranteed 150 ps edge, and carry that edge as their inputs' max_transition,
  which the top's repair and sign-off hold (r14 had 1,171 partition pins over
  150 ps, up to 867 ps).
- Pivots named 1 to 13 cycles before their row's first compare are held in
  their lane and captured, and a one-target next pivot whose descriptor ends a
  cycle before that compare is captured too (review finding V1).
- Each held row in a lane counts its own 48 cycles from the HOLD that held it,
  so repeated HOLDs whose CAPTURE never comes no longer keep an older hold
  (review finding V2; the `holds` test passes, RTL after r18, no layout yet).
- The lane outputs that crossed the band into deep logic are registered:
  the fill outputs and capture answers ahead of the fill multiplexer, and the
  lanes' tags for the broadcast decision.

Open, each in `signoff/pending` with its figure:

- The top's sign-off on r18 (routing, LVS, DRC, setup, slew, clocks over all
  levels, flat timing): not run yet; the r14 figures stand in the pending rows.
- IR over the levels: the r18 grid (M7 straps at 4.32 um) reads 4.94% (VDD)
  and 3.84% (VSS) in the model (r15), against 2% at the top. The partitions'
  M6 straps at 0.544 um every 2.7 um with M6 bridges across the channels read
  1.52% and 1.40%, and at most 1.98% with a partition's own drop (r19). Both
  are in the scripts, but no level has been rebuilt with them. The sign-off
  command's own figure stays a `tool:` row.
- The lane's own tree, 217.8 ps mean at SS against its 200 ps budget (r18).
- Three bound pivots over the 10-cycle forwarding limit, each stored behind a
  continuation of the same pivot.
- The merge rate is under 0.95 at seeds 4 and 17 in the specification's
  condition: a lane with two targets of the next descriptor resident waits
  for its third before it swaps pairs, a lane change.
- Mutants that survive the sign-off draws are listed with their reasons in
  `doc/verification.rst`: lane 3, 6 and 102, pivot 15, 91, 101 and 109, and
  top 21 and 26.
- The ceded revision has no final layout and no sign-off run.

## Release

Release 1.0 has not been made: it needs both outlines signed off, or their
misses listed after three attempts, from one clean `make signoff`.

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
| `make signoff` | every level to GDS, `signoff` on each level, then the own checks |
| `make ci` | the CI steps above |
| `make model` | the protocol models (outside CI, about six minutes) |
| `clean`, `clean-LEVEL` | removes what the flow wrote |

Every stage reruns only when the content of its inputs changes. The threads of
each level's runs are pinned (lane 8, pivot 4, top 8, ceded revision 8), since
results depend on the count. `make signoff` runs these own checks after `signoff`: the RTL list,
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
