# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros.

![Routed top with its partitions](runs/pictures/row_update_engine_r13_final.png)

## Status

Not signed off. Both partitions pass sign-off (SIGNOFF PASS, r12). The top's
routed layout (r13) passes 26 sign-off checks and is SIGNOFF OPEN on slack,
slew, IR and size, each listed with its figure in `signoff/pending`. All three were
built from an empty build folder on a fresh clone (`runs/r12_reset_guard_scan_gates.rst`,
`runs/r13_top_signoff.rst`).

RTL freeze is declared at this commit. From here an RTL change needs a reason
from a report, a review or a failing test. The die outline is 530 x 176 um
(93,280 um2), with the partitions in one row over a 42 um band and the east
strip from x = 508.8 um kept free for the neighbour.

The RTL changes since r11, each with its reason:

- The assertions wait for four edges of reset in a row. From a random start
  the reset synchronizer and partition registers can pass a pulse of up to
  three edges, and the lanes' `multiplier_latency` assertion then failed every
  gate-level run from random starts 2 and 3 (r11).
- The pivot partition's `fill_tag` and `sb_tag` inputs, unread since
  `pivot_tag` left its outputs, are gone with the tag path behind them
  (sign-off `structure`, r10).
- The partitions' scan ports pass AND gates with `scan_en` at the top. The far
  lane's chains were functional paths of about 400 um to the west edge's test
  ports and missed the functional port budget by up to 89 ps (r11).

Open, with the run that measured each:

- Setup at SS: -15.9 ps on 11 endpoints, `u_lane0`'s `out_valid` through the
  fill multiplexer into the pivot partition, behind placement buffers on the
  band's long nets that the second ECO round's routes left (r13).
- Hold at FF: -0.8 ps on 5 `row_rdata_data` inputs into the read router
  (r13). The ECO rounds time both corners with one extraction.
- Slew: 19 pins over 320 ps at SS, worst 331 ps at FF, 12 of them on one
  write packer FIFO net of 13 loads behind a BUFx10 (r13; 82 pins up to 403 ps
  in r11).
- Clocks over all levels (`scripts/clocks`): `clk` insertion 609.7 ps at SS
  against 600 ps, at the lanes' registers, and skew 104.4 ps at TT and
  113.5 ps at FF against 100 ps, between the top's control registers and the
  lanes' (r13).
- Flat timing (`scripts/flat`): functional setup at SS -60.7 ps on 48
  endpoints, from the lanes through the fill multiplexer into the pivot
  partition's forward register, where sign-off through the views reads
  -15.9 ps. Flat hold passes at both corners (r13).
- IR drop at the top: a `tool:` row, since the check puts each partition's
  whole power on one node of its abstract (35.2%, r13). The top's own cells
  dropped 1.72% with the partitions' power left out (r07).
- Size: 34,447 logic cells in the top against the size bar of 30,000 (r13).
- The lane's own tree is 222.4 ps (mean) with 35.2 ps of skew against the
  plan's internal budget of 200 ps and 30 ps; the pivot partition's is
  174.4 ps and 25.7 ps (signoff, r12).
- The floorplan check finds one cell in a macro keep-out of the pivot
  partition's placed database, before detailed placement; its final database
  is clean (r12).
- Pivots whose descriptor arrives 1 to 13 cycles before their row's first
  compare fall back to memory and miss the 10-cycle forwarding limit (12 in the
  `protocol` run).
- The merge rate meets its goal on the sign-off seed with 0.0007 to spare; over
  25 workload seeds it is under 0.95 at 15 of them.
- Mutants that survive the sign-off draws are listed with their reasons in
  `doc/verification.rst`: lane 6, 33 and 102, pivot 15, 91, 101 and 109, and
  top 26. A partition's unit bench catches each of them except pivot 15, which
  changes only a value that the interface leaves undefined.

`make signoff` ran on that build (r13): its build steps found every stage
current by content and rebuilt nothing, `signoff` returned SIGNOFF PASS for
both partitions and SIGNOFF OPEN for the top (26 checks passed, the rest on
the pending list), and the own checks ran after them. Three of those failed on
the new `scan_en` gates, which the scan shift and the floorplan check did not
yet follow (fixed in commit `d1c5028`); `make signoff-checks` was then run
again on the same build: with the sign-off runs above, 16 items passed, the
top's sign-off is open, and three own checks fail on misses listed in
`signoff/pending` (clocks over all levels, flat timing, and the pivot
partition's placed keep-out). The figures, with the run of each, are in the
table below and in `runs/r13_top_signoff.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | lane +12.6 ps, pivot +78.5 ps, top -15.9 ps on 11 endpoints (signoff, final); flat over all levels -60.7 ps | r12, r13, `scripts/flat` |
| Hold at FF | 8 ps uncertainty | lane +10.5 ps, pivot +5.8 ps, top -0.8 ps on 5 inputs (signoff, final); flat over all levels +3.4 ps | r12, r13, `scripts/flat` |
| Sustained merge rate | at least 0.95 entries per lane per cycle | 0.9507 (`+test=workload +seed=1`) | testbench |
| Dependent descriptors | measured, no target | 0.4586 (`+test=dependent +seed=2`) | testbench |
| Cells at synthesis (logic) | plan: lane 22,000, pivot 19,000, top 10,000 | lane 28,230 (25,699), pivot 12,265 (11,634), top 36,802 (34,447) | r12, r13 |
| SLVT share | at most 35% | lane 25.7%, pivot 2.5%, top 12.2% (final) | r12, r13, `scripts/check_floorplan.py` |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.1%, pivot 52.3%; top band 33.9% | r12, r13, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 8 um | `scripts/check_floorplan.py` |
| Forwarding loop | at most 10 cycles | 8 registers; 12 late-lookup pivots fall back to memory | `scripts/loop`, coverage case monitor |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | all levels on the final layouts: `clk` 609.7 ps at SS (over), `axi_clk` 518.4 ps; skew 96.6 ps (SS), 104.4 ps (TT), 113.5 ps (FF) | r13, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | lane 0.58%, pivot 0.47%; top 35.2% as the check models the partitions (a `tool:` row), top's own cells 1.72% with the partitions' power left out | r12, r13, r07 |
| DRC, LVS | clean | lane, pivot and top clean | r12, r13 |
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
| `make handoff`, `handoff-LEVEL` (`handoff-top`) | the hand-off views of every level, or of one, in `build/handoff/LEVEL` |
| `make signoff` | every level to GDS, `signoff` on each level, then the own checks |
| `make ci` | the CI steps above |
| `make model` | the protocol models (outside CI, about six minutes) |
| `clean`, `clean-LEVEL` | removes what the flow wrote |

Every stage reruns only when the content of its inputs changes. The threads of
each level's runs are pinned (lane 8, pivot 4, top 8), since results depend on
the count. `make signoff` runs these own checks after `signoff`: the RTL list,
the four-state reset simulation (`scripts/fourstate`), the forwarding loop's
register count (`scripts/loop`), floorplan, utilization, channel, pin and SLVT
targets (`scripts/check_floorplan.py`), a shift through every scan chain of the
final netlists (`scripts/scan`), flat timing across the levels
(`scripts/flat`) and clock insertion, skew and slew over all levels
(`scripts/clocks`).
