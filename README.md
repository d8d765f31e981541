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

![Routed top with its partitions (r24)](runs/pictures/row_update_engine_r24_final.png)

## Status

The RTL on this branch is release 1.0.2's with three mends, which are not yet
signed off as a release (release 1.1 in progress, see Release):

- A pivot that the forwarding limit binds is held in its lane from the time
  its row is a target there until its CAPTURE, however long its descriptor
  waits at intake or its packet pauses (`ad02b9e`, design review H4).
- No descriptor header is taken from the edge at which an `axi_clk` reset
  clears `ENABLE` and `ROW_BASE`, so none runs at `ROW_BASE` 0.
- The pivot control's fill engines decide nothing from their unreset phase
  registers while idle, so no control output is unknown after reset. The
  four-state check (`scripts/fourstate`) now propagates an unknown case
  selector, and passes at all three levels.

The HOLD is now sent from a register a cycle after its header, and intake
takes no word in the two cycles after a header (`7228129`, design review C6).
In r26 the top missed setup by 70.5 ps at global route on the HOLD's path
from `desc_valid` across the band. r27 (`runs/r27_release_build.rst`), one
`make signoff` from an empty folder, signed off both partitions: the lane
with setup +16.6 ps at SS and hold +11.0 ps at FF, above release 1.0.2's
+10.5 ps and +8.6 ps, the pivot partition with release 1.0.2's figures. Its
top met setup at global route (+41.7 ps) and missed it by 10.3 ps after
detailed routing and the route ECO and route fix stages.

r28 (`runs/r28_route_fix_signoff.rst`) extends the route fix stage
(`flow/route_fix`, `56a81ef`): registers whose inputs are still under the
ECO setup margin get clock pads of their own. On r27's databases the top then
reads setup +20.5 ps at SS and hold +4.6 ps at FF in sign-off, but fails its
clock slew check: 88 of 11,553 clock pins over 60 ps at TT, up to 240.5 ps,
on write packer registers that the tree step left up to 136 um from their
leaf drivers. A trial that buffers those pins after routing (kept as
`runs/r28_clock_sink_trial.patch`, not in the flow) failed hold by 21.1 ps
instead. The patch applies to `flow/route_fix/fix_paths.tcl` at `56a81ef`
and is outside the build and CI.

r29 (`runs/r29_tree_split.rst`) mends the far clock pins in the tree step
(`dd56987`): every leaf net whose slowest register clock pin is over 45 ps at
SS on the placement estimate is cut into groups within 40 um, each behind a
buffer of its own, before the leaf trim, hold repair and routing. On r29's
tree the split took 49 leaf nets (41 of them behind the write packer's FIFO
entry and position gates) and left no register clock pin over 44.6 ps,
where 63 had read over 60 ps, up to 161.9 ps. r29's `make signoff` from an
empty folder signed off both partitions again with r27's figures. Its top
met setup at global route with +44.4 ps and ended its route stage at
-22.0 ps on one read request address register, DRC clean. On that routed
database the flow's own extraction reads no register clock pin over 60 ps at
SS (worst 57.7 ps). The route ECO stage that follows then stopped in its
first detailed route, finding no access point on the scan enable pins of two
registers whose nets had kept their wires (DRT-1231), so the top's route fix
and final stages, its sign-off run and the ceded revision did not run.

The last finished layout is therefore release 1.0.2's (`635aecd`, tag
`v1.0.2`), and the three mends are in no signed-off layout of the top or
the ceded revision. The figures of both outlines below are release 1.0.2's
(r22 to r24).

Besides the top's timing on this RTL, the design is not signed off against
one requirement. Three pivots that the
forwarding limit binds reach the lanes late, stored behind a continuation of
the same pivot (design review H3, in `signoff/pending`).

- Top (r22 to r24): setup +15.7 ps at SS, hold +4.8 ps at FF, routing, DRC and
  LVS clean, 171.6 mW. The sign-off command's IR check reads 1.69% against 2%.
- Over the levels (r22 to r24): flat timing +20.6 ps at SS and +5.8 ps of hold
  at FF; `clk` insertion 592.5 ps against 600 ps and 59.3 to 67.9 ps of skew;
  static IR 1.29% (VDD) and 1.39% (VSS) at the top's grid, 1.94% at worst with
  a partition's own drop (`scripts/ir`).
- Partitions (r26 and r27, this RTL): the lane +16.6 ps and +11.0 ps, 29,362 cells,
  33.7 mW; the pivot partition +71.4 ps and +6.3 ps, 19.5 mW. Release 1.0.2's
  lane (r22 to r24): +10.5 ps and +8.6 ps.
- Ceded revision (r23, r24): setup +16.9 ps, hold +8.5 ps, no pin over its slew
  limit (the worst lane input pin at 149.9 ps against 150 ps). Flat timing
  over all levels reads +22.5 ps of setup and 0.0 ps of hold at SS, which
  passes with no margin on a lane's fill output into the top (listed).

## Targets and results

Base outline, 530 x 176 um. The ceded column is the 508.8 x 176 um revision.
The layout figures are release 1.0.2's, from the runs named in each row; this
RTL's partitions are in Status (r27).

| Target | Specification | Base | Ceded revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | top +15.7 ps (signoff); flat over all levels +20.6 ps; lane +10.5 ps; pivot +71.4 ps | +16.9 ps (signoff); flat +22.5 ps | r22 to r24 |
| Hold at FF | 8 ps uncertainty | top +4.8 ps (signoff); flat +5.8 ps; lane +8.6 ps; pivot +6.3 ps | +8.5 ps (signoff); flat +8.5 ps at FF, 0.0 ps at SS (listed) | r22 to r24 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | At `IN_FLIGHT` 8: `merge_rate` 0.9503 (`+test=workload +seed=1`); seeds 1 to 20: mean 0.9434, worst 0.9040 (seed 4), 13 under 0.95. In the specification's condition: mean 0.9637, worst 0.9344 (seed 4), under 0.95 also at seed 17. The bound holds hold rows for under 0.0001 of the lane cycles. The HOLD sent from a register a cycle after its header moved seed 4 from 0.9027 to 0.9040 (0.9332 to 0.9344 in the condition) and left every other figure the same to four places | same RTL | testbench, `scripts/merge_rate` |
| Dependent descriptors | measured, no target | 0.4591 (`+test=dependent +seed=2`) | same RTL | testbench |
| Forwarding loop | at most 10 cycles | 9 registers; over the 14 coverage runs of `make ci` 174 bound pivots, 171 direct, 3 stored behind a continuation (listed), none from memory | same RTL | `scripts/loop`, coverage case monitor |
| Cells | lane 44,000, pivot 38,000, top 74,000 (limits) | top 37,338 at synthesis, 34,915 logic cells; lane 28,404; pivot 12,265 | the base's netlist | r22 |
| SLVT share | at most 35% | top 11.9%, lane 24.1%, pivot 2.6% (final) | the base's cells | r22 |
| Utilization at placement | lanes 53%, pivot 52% | top band 35.6%; lane 52.5%; pivot 52.3% | not placed again | r22 |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | `clk` 592.5 ps at SS, `axi_clk` 571.4 ps; skew 59.3 ps at SS, 67.9 ps at FF; lane's own tree 224.2 ps mean at SS against its 200 ps budget, pivot's 178.9 ps | `clk` 590.5 ps, `axi_clk` 570.8 ps, skew 63.3 ps at worst (the base's tree) | r22 to r24, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | sign-off command at the top 1.69% (VDD), 1.61% (VSS); over the levels (`scripts/ir`) top's grid 1.29% and 1.39%, worst with a partition's own drop 1.94% (VSS, u_lane0); lane 0.60%, pivot 0.38% | sign-off command 1.69% (VDD), 1.61% (VSS); `scripts/ir` top's grid 1.28% and 1.32%, 1.94% at worst | r22 to r24 |
| DRC, LVS | clean | every level clean | clean | r22 to r24 |
| Outline | 530 x 176 um (93,280 um2); ceded 508.8 x 176 um (89,548.8 um2) | 530 x 176 um | 508.8 x 176 um, south and west pins unchanged, trace pins on x = 508.8 um, strip empty, partitions equal to the base's (final layout) | r23, r24, `scripts/ceded` |
| Line and branch coverage | at least 90% | 99.8% of lines, 99.6% of branches over 14 runs | same RTL | `scripts/coverage` |

The run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures of the last recorded sign-off run of each level.

## Closed and open

Closed:

- The lane's margins on this RTL: +16.6 ps of setup at SS and +11.0 ps of
  hold at FF (r26, r27), above release 1.0.2's, with SIGNOFF PASS in `make
  signoff` and with `--release`.
- Both outlines pass sign-off from one `make signoff` (r24), with every own
  check of both. Its first pass, from an empty folder, built and signed off the
  base. The ceded build ran out of memory beside the base's flat timing and
  clock checks, which now wait for it. The second pass built the ceded revision
  and ran every item again.
- The ceded revision passes sign-off (r23, r24). The strip edit runs up to two
  repair rounds when its new routes leave a slew pin, a setup miss or hold
  under the base's margin.
- IR over the levels (r22): the partitions' M6 straps at 0.544 um every 2.7 um
  and M6 bridges across the top's channels take the worst drop from 5.40% to
  1.94%, and the sign-off command's own check passes.
- The lane's setup miss on `pivot_valid` (r21): the pivot beat registers take
  their entry in every cycle (r22, +10.5 ps).
- Flat timing and the clocks over all levels (since r18).
- Review findings V1 and V2, and the partitions' views at the top's
  guaranteed 150 ps input edge.
- Top mutant 21: the broadcast rounds of the `corners` test catch it, and the
  top's draw catches 29 of 30.

Open, in `signoff/pending` with its figure:

- Three bound pivots over the 10-cycle forwarding limit, each stored behind a
  continuation of the same pivot. The lane that merges such a row holds the
  continuation in its fill pair and has no pivot slot, so a fix needs a change
  to the lanes' pair rules or to the sequencer's part of the requirement
  (design review H3). A change of the first kind was run at the bench and
  reviewed, and four faults that the review found keep it out of this design.

Open on release 1.1:

- The top's sign-off clock slew check, in `signoff/pending` with r28's
  figure: 88 clock pins over 60 ps at TT after the route fix stage, which
  met setup with +20.5 ps. With the tree step's split (r29), the routed top
  reads no register clock pin over 60 ps at SS in the flow's own
  extraction; the sign-off check has not run on it.
- The top's route ECO stage stops on DRT-1231 on r29's routed database
  (two register scan enable pins without an access point, on nets that
  kept their wires); a probe that routes those registers' nets again stops
  one iteration later on another pin.
- The top's hold in r28, +4.6 ps at FF, is 0.2 ps under release 1.0.2's.
- The ceded revision is not built on this RTL.

Open and listed, with no pending row:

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

Release 1.1 is in progress on this branch and has no tag yet. It is to be
release 1.0.2 with the three RTL mends of Status, both outlines rebuilt by one
`make signoff` from an empty folder and signed off at every level, with
release 1.0.2's margins or better. r25 (at `ad02b9e`), r26 (at `91463fd`),
r27 (at `7228129`) and r29 (at `da13ae1` and `dd56987`) signed off the partitions but not
the top (see Status).

Release 1.0.2 is the commit tagged `v1.0.2`. Its design and flow are release
1.0.1's, and its figures come from the build r24 (`runs/r24_release_build.rst`):

- r24's first `make signoff` ran in a fresh clone of `fb493ab` (`v1.0.1`)
  with an empty build folder. The lane, the pivot partition and the top came
  out with r23's SHA-256, and every item of the base passed. The ceded build
  was killed when the machine ran out of memory, with the base's flat timing
  and clock checks beside its detailed route.
- `9987513` makes the base's flat timing wait for the ceded build and each
  clock check for its flat timing. The second `make signoff`, at that commit in
  the same folder, found every stage of the base up to date, built the ceded
  revision (the SHA-256 of the edit's r23 trial) and ran every item again:
  32 passed, 0 failed.
- The commits after `fb493ab` add the broadcast rounds of the top's `corners`
  test, order the sign-off makefile's timing items and change documents and
  the text of the forwarding row in `signoff/pending`.

| Configuration | `make signoff` item (r24) | `signoff run --release` |
|---|---|---|
| `lane` | SIGNOFF PASS, 28 checks | SIGNOFF PASS (r24) |
| `pivot` | SIGNOFF PASS, 28 checks | SIGNOFF PASS (r24) |
| `row_update_engine` | SIGNOFF PASS, 30 checks | SIGNOFF PASS (r24) |
| `row_update_engine_ceded` | SIGNOFF PASS, 31 checks | SIGNOFF PASS (r24) |

`make handoff` wrote the views of all four from r24's build at `9987513`,
each with a manifest. They equal those of r23 and of the edit's r23 trial, the
SPEF files but for their date line.

Release 1.0.1 (tag `v1.0.1`) had the same layouts, with the ceded revision
built apart from its `make signoff`. Release 1.0 (tag `v1.0`) had the same base
and the ceded revision open on 3 slew pins.

To reproduce release 1.0.2, check out `v1.0.2`, link `build` to an empty
folder and run:

```
make signoff
make handoff
signoff run signoff/NAME.toml --release --out build/release/NAME
```

In r24 the partitions took 50 minutes to their final views, the top 1.7 hours
and the ceded edit with its two repair rounds 1.5 hours, on 15 cores shared
with simulations. With the sign-off runs and own checks, the whole build takes
about five hours.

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
| `make model` | the protocol models (outside CI, about a quarter of an hour on two threads) |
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
