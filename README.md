# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros.

![Routed top with its partitions](runs/pictures/row_update_engine_r14_final.png)

## Status

Not signed off. Both partitions pass sign-off (SIGNOFF PASS, r12, and again
on a new build machine in r14). The top's latest routed layout (r14) fails
sign-off on routing, LVS and DRC, because the last extraction of its ECO rounds
dropped the router's patches from the database; the route script now writes
them back, and that change has not been rebuilt. Every other check ran in
full on r14's database (22 passed), and its misses are listed in
`signoff/pending` with their figures. The last top layout that is clean on routing, LVS
and DRC is r13's (SIGNOFF OPEN on slack, slew, IR and size). All levels were built
from an empty build folder on a fresh clone (`runs/r12_reset_guard_scan_gates.rst`,
`runs/r13_top_signoff.rst`, `runs/r14_top_eco_rounds.rst`).

The ceded-strip revision (508.8 x 176 um, `make eco`) is an ECO on the base's
databases in `build/row_update_engine_ceded`, with its own sign-off
configuration `signoff/row_update_engine_ceded.toml`. It has been taken through
global routing on a copy of the r14 base (no overflow, setup at SS +49.2 ps),
and its own pin, strip and partition checks have been tried on its placed
database (`runs/r16_ceded_strip_eco.rst`). Its
pin comparison is in `doc/integration.rst`, section "Pin comparison". The
hand-off rules and the IR check over the levels cover it too; both were tried
on stand-ins only, since it has no final layout (`runs/r17_ceded_handoff_ir.rst`).

RTL freeze was declared with r13 and holds. From here an RTL change needs a
reason from a report, a review or a failing test. The die outline is 530 x
176 um (93,280 um2), with the partitions in one row over a 42 um band and the
east strip from x = 508.8 um kept free for the neighbour.

Open, with the run that measured each:

- Routing, LVS and DRC at the top: 25,934 router markers, 15 wires missing
  from the GDS and 40,983 deck markers, all where the router's patches were
  dropped (r14). Fixed in `after_detail_route.tcl`, not rebuilt.
- Setup at SS: -18.3 ps on 11 endpoints, from the lanes' `out_tag` into the
  read-request queue, the dispatch reservation and the completion logic in the
  band (r14; -15.9 ps in r13). Each ECO round's repair reached its 20 ps margin
  and each round's routes took it back. The broadcast start now reads the lanes'
  tags from a register in the band; no layout has been built with it.
- Slew: 3 pins over 320 ps at SS, worst 330.7 ps (r14; 19 pins in r13).
- Clocks over all levels (`scripts/clocks`): `clk` insertion 611.9 ps at SS
  against 600 ps, at the lanes' registers, and skew 106.5 ps at TT and
  115.6 ps at FF against 100 ps, between the top's `axi_clk` registers and the
  lanes' (r14). The top's tree is balanced with the spine estimated at M5's
  resistance, while its long runs route on M4 and M6, so the lanes' clock pins
  are about 64 ps later than the balance reads.
- Flat timing (`scripts/flat`): functional setup at SS -39.8 ps on 53
  endpoints, from the lanes through the fill multiplexer into the pivot
  partition's forward register, which sign-off through the views reads as met
  (r14). The views characterise every input at an ideal edge, and a 150 ps edge
  moves the pivot partition's fill setup arc by 24 to 30 ps. Flat hold passes.
  The top now registers the lanes' fill outputs ahead of the multiplexer (the
  loop counts 9 registers); no layout has been built with it.
- IR drop over the levels (`scripts/ir`): with each partition's power on its
  own supply pins, the top's grid drops 3.3 to 6.9% (VDD) and 3.5 to 5.4%
  (VSS) at the lanes' pins, before their own 0.58%, and the pivot partition's
  VDD pins are reached by no M7 strap with a feed point, so its current runs
  down three straps to the band (r14). The sign-off check's own figure is a
  `tool:` row: it puts each partition's whole power on one node of its
  abstract (VDD 35.2%), and without the partitions' runs reads the top's own
  cells at 1.89%.
- Size: 34,447 logic cells in the top against the size bar of 30,000 (r13,
  r14).
- The lane's own tree is 222.4 ps (mean) with 35.2 ps of skew against the
  plan's internal budget of 200 ps and 30 ps; the pivot partition's is
  174.4 ps and 25.7 ps (signoff, r12).
- The floorplan check finds one cell in a macro keep-out of the pivot
  partition's placed database, before detailed placement; its final database
  is clean (r12, r14).
- On the RTL with the top's fill and lane tag registers, the merge rate meets
  its goal on the sign-off seed with 0.0003 to spare (0.9503), and over seeds
  1 to 20 it is under 0.95 at 13 of them. Measured only where the
  specification's condition holds (`scripts/merge_rate`), it is under 0.95 at
  seeds 4 (0.9331) and 17 (0.9497): a lane with two targets of the next
  descriptor resident waits for its third on the saturated read stream before
  it swaps pairs. Removing that wait needs a change to the lane.
- Three pivots over the 10-cycle forwarding limit in the testbench runs (coverage
  case monitor): each is a target of a descriptor ahead of a continuation of
  the same pivot, so it is stored and broadcast after the continuation. The
  sequencer rule of the specification avoids the case. Pivots named 1 to 13
  cycles before their row's first compare are now held in their lane and
  captured. The lane change that does this has not been through the flow.
- Mutants that survive the sign-off draws are listed with their reasons in
  `doc/verification.rst`: lane 3, 6 and 102, pivot 15, 91, 101 and 109, and
  top 21 and 26. A partition's unit bench catches each of them except pivot 15,
  which changes only a value that the interface leaves undefined, and top 21,
  which changes only when a broadcast starts.

Hold now passes at the top in both modes (+3.1 ps, r14).

`make signoff` ran its build step on the r14 build (partitions current by
content, the top rebuilt from its clock tree) and was stopped when it began
the partitions' sign-off runs again, which had been started by hand while the
top routed. The top's sign-off run and `make signoff-checks` were then started
by hand. Of the own checks 11 passed, and flat timing, the clocks over all levels
and the pivot partition's placed keep-out failed, each on a row of
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | lane +12.6 ps, pivot +78.5 ps, top -18.3 ps on 11 endpoints (signoff, final); flat over all levels -39.8 ps | r12, r14, `scripts/flat` |
| Hold at FF | 8 ps uncertainty | lane +10.5 ps, pivot +5.8 ps, top +3.1 ps (signoff, final); flat over all levels +6.5 ps | r12, r14, `scripts/flat` |
| Sustained merge rate | at least 0.95 entries per lane per cycle | RTL with the fill and lane tag registers: `merge_rate` 0.9503 (`+test=workload +seed=1`); seeds 1 to 20: mean 0.9433, worst 0.9031 (seed 4), 13 under 0.95. In the specification's condition: mean 0.9639, worst 0.9331 (seed 4), under 0.95 also at seed 17 (0.9497) | testbench, `scripts/merge_rate` |
| Dependent descriptors | measured, no target | 0.4586 (`+test=dependent +seed=2`) | testbench |
| Cells at synthesis (logic) | plan: lane 22,000, pivot 19,000, top 10,000 | lane 28,230 (25,699), pivot 12,265 (11,634), top 36,802 (34,447) | r12, r13 |
| SLVT share | at most 35% | lane 25.7%, pivot 2.5%, top 11.4% (final) | r12, r14, `scripts/check_floorplan.py` |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.1%, pivot 52.3%; top band 33.9% | r12, r14, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 8 um | `scripts/check_floorplan.py` |
| Forwarding loop | at most 10 cycles | 9 registers; 166 of 169 bound pivots direct at 8 cycles, 3 stored behind a continuation | `scripts/loop`, coverage case monitor |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | all levels on the final layouts: `clk` 611.9 ps at SS (over), `axi_clk` 518.5 ps; skew 98.9 ps (SS), 106.5 ps (TT), 115.6 ps (FF) | r14, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | lane 0.58%, pivot 0.47%; over the levels (`scripts/ir`) the lanes 3.9 to 7.4% (VDD) and 4.1 to 6.0% (VSS) with their own drop, the pivot partition's VDD pins unfed (over 100%); top's own cells alone 1.94% (1.89% in the sign-off check) | r12, r14, `scripts/ir` |
| DRC, LVS | clean | lane and pivot clean; top clean in r13, not in r14 (dropped router patches) | r12, r13, r14 |
| Ceded revision | 508.8 x 176 um (89,548.8 um2), south and west pins unchanged, trace pins on the new east edge, empty strip, partitions unchanged | die 508.8 x 176 um; all 829 signal pins as required, strip empty and partitions equal on the placed database and a GDS merged from it (final layout not built); global route without overflow, setup at SS +49.2 ps | r15, `scripts/ceded` |
| Line and branch coverage | at least 90% | 99.9% of lines, 99.8% of branches over 12 runs | `scripts/coverage` |

The run records are in [runs/](runs/README.rst), and `runs/signoff.csv` holds
the figures of the last recorded sign-off run of each level. The testbench
figures come from `signoff run signoff/row_update_engine.toml --only bench` on
the commit that holds this README.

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
| `eco-floorplan`, `eco-place`, `eco-cts`, `eco-global-route`, `eco-route`, `eco-final` | one stage of the ceded revision |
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
