# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros.

![Routed lane partition](runs/pictures/lane_final.png)

## Status

Not signed off. The lane and the pivot partition are routed to GDS and their
full sign-off runs end in SIGNOFF OPEN (run r05). The top has been through its
clock tree and global routing (run r06), which left 13,442 overflows on M6 over
the band. A detailed route stopped after five iterations left 11,284
violations and -504 ps of setup at SS in a GDS that was not signed off, so the
top has no full sign-off run yet.

RTL freeze is not declared: the top has not reached GDS, and two RTL changes
are due (the assertions' start after reset, and the lane's unread
`pivot_tag`). The die outline that the
specification's utilization and channels yield is 530 x 162 um (85,860 um2),
with the partitions in one row over a 28 um band and the east strip from
x = 508.8 um kept free for the neighbour.

Open items are listed in `signoff/pending`, each with its figure:

- `gatesim` at every level: the RTL assertions judge state from the first clock
  edge, before the registered reset reaches them. With the assertions taken
  out of a scratch copy, both partitions' gate-level runs pass 16 of 16.
- The lane's `pivot_tag` input is never read (`structure`).
- The top's own logic is 34,164 cells against a size bar of 30,000.
- The top's placed setup slack misses the -50 ps goal (-303.5 ps after repair
  with ideal clocks at the top against the routed partitions' views, r06).
- Pivots whose descriptor arrives 1 to 13 cycles before their row's first
  compare fall back to memory and miss the 10-cycle forwarding limit (12 in the
  `protocol` run).
- The merge rate meets its goal on the sign-off seed with 0.0007 to spare; over
  25 workload seeds it is under 0.95 at 15 of them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | lane +8.8 ps, pivot +61.1 ps (signoff, final); top -162.5 ps after its clock tree (flow), -268.3 ps flat | r05, r06 |
| Hold at FF | 8 ps uncertainty | lane +11.9 ps, pivot +6.7 ps (signoff, final) | r05 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | 0.9507 (`+test=workload +seed=1`) | testbench |
| Dependent descriptors | measured, no target | 0.4586 (`+test=dependent +seed=2`) | testbench |
| Cells at synthesis (logic) | plan: lane 22,000, pivot 19,000, top 10,000 | lane 28,377 (25,842), pivot 12,481 (11,838), top 36,555 (34,164) | r05, `22c4585` |
| SLVT share | at most 35% | lane 23.0%, pivot 0.5% (final) | r05, `scripts/check_floorplan.py` |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.2%, pivot 53.0%, top band 52.0% | r05, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 8 um | `scripts/check_floorplan.py` |
| Forwarding loop | at most 10 cycles | 8 registers; 12 late-lookup pivots fall back to memory | `scripts/loop`, coverage case monitor |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | lane alone 293 ps, 37 ps; pivot alone 225 ps, 26 ps (SS); all levels after the top's tree 660 ps, 123 ps (SS) | r05, r06, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition) | lane 0.50%, pivot 0.47% | r05 |
| DRC, LVS | clean | lane and pivot clean | r05 |
| Line and branch coverage | at least 90% | 99.8% of lines, 99.7% of branches over 11 runs | `scripts/coverage` |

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
