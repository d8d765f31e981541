# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros.

![Routed top with its partitions](runs/pictures/row_update_engine_r08_final.png)

## Status

Not signed off. The lane partition passes sign-off (SIGNOFF PASS, run r10,
built from a clean checkout). The pivot partition passes every check but
`structure`, which finds two inputs that it no longer reads (listed in
`signoff/pending`, run r10). The top has no finished layout of the current
RTL: its last sign-off run (r09) is of the RTL before commit `eec96c4`, the
three top builds of r10 were stopped on their placement
(`runs/r10_clean_build.rst`), and r11 reached a routed GDS whose sign-off run
had not finished at this commit (`runs/r11_top_step_bound.rst`).

The RTL changes of commit `eec96c4` (each bench log unchanged):

- The dispatch's outstanding counts and lane lists and the read request's
  queues no longer wait for the reservation's grant, which comes late from the
  lanes' `out_tag`; these paths missed setup by up to 61.9 ps in r09.
- Every assertion waits until its module's reset has acted, so the gate-level
  runs from random and all-ones starts pass (lane and pivot, r10).
- `pivot_tag` left the lane's inputs and the pivot partition's outputs.

Open, with the run that measured each:

- The top's placement (r10): with this RTL, global placement diverged at its
  end (HPWL from 427,000 to 888,000 um) right after the timing-driven repair
  that it keeps; with that repair made virtual it converged, but the repair
  after placement then chained the core reset's loads and setup after the tree
  read -186.8 ps at SS. With the placer's step bound at 1.03 instead
  (`MAX_PLACE_STEP_COEF`), it converged to an HPWL of 417,000 um, setup read
  -3.3 ps at SS after the tree and -2.2 ps after repair at global route, with
  no overflow, and detailed routing ended without violation (r11). After its
  ECO round the routed top reads -104.1 ps of setup at SS (110 endpoints, the
  worst `u_lane3`'s scan outputs; inside the top -37.9 ps) and -15.7 ps of hold
  at FF in the flow's own final timing; its `signoff` run had not finished at
  this commit.
- The top's `gatesim` (r11, partial run): the lanes' RTL assertion
  `multiplier_latency` fires after reset from some random starts, in every run
  of the synthesized netlist from starts 2 and 3.
- The scan ports of `u_lane3`'s chains cross the band from and to the west edge
  within the functional budget of 500 ps, and missed it in every top build
  (-57.6 ps in r09, about -180 ps after the tree in r10).
- The top's misses of r09 in `signoff/pending` (setup -61.9 ps, slew on 37
  pins, IR as a `tool:` row, size 34,164 cells against 30,000, `clk` insertion
  611.9 ps over all levels) describe the old RTL's layout.
- Pivots whose descriptor arrives 1 to 13 cycles before their row's first
  compare fall back to memory and miss the 10-cycle forwarding limit (12 in the
  `protocol` run).
- The merge rate meets its goal on the sign-off seed with 0.0007 to spare; over
  25 workload seeds it is under 0.95 at 15 of them.

RTL freeze is not declared, because the top has no signed-off layout of this
RTL. The pivot partition's unread `fill_tag` and `sb_tag` inputs were removed
after r11, so the partition's layouts of r10 and r11 still carry them.
`make signoff` was started from a clean checkout (r10): it built both
partitions to GDS and their views, and its top build was stopped at the
placement above, so its sign-off and own-check steps did not run. The
partitions' sign-off runs of r10 were started by hand on that build. The die
outline that the specification's utilization and channels yield is 530 x 176
um (93,280 um2), with the partitions in one row over a 42 um band and the east
strip from x = 508.8 um kept free for the neighbour.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | lane +5.3 ps, pivot +67.6 ps (signoff, final); top -61.9 ps on the old RTL (signoff, final), -2.2 ps after repair at global route on this RTL (flow) | r10, r09, r11 |
| Hold at FF | 8 ps uncertainty | lane +3.6 ps, pivot +2.9 ps (signoff, final); top +2.7 ps on the old RTL | r10, r09 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | 0.9507 (`+test=workload +seed=1`) | testbench |
| Dependent descriptors | measured, no target | 0.4586 (`+test=dependent +seed=2`) | testbench |
| Cells at synthesis (logic) | plan: lane 22,000, pivot 19,000, top 10,000 | lane 28,193 (25,681), pivot 12,305 (11,664), top 36,917 (34,527) | r10, r11 |
| SLVT share | at most 35% | lane 25.4%, pivot 2.6% (final) | r10, `scripts/check_floorplan.py` |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.1%, pivot 52.6%; top band 33.8% on the old RTL | r10, r08, `scripts/check_floorplan.py` |
| Channels between partitions | at most 12 um | 8 um | `scripts/check_floorplan.py` |
| Forwarding loop | at most 10 cycles | 8 registers; 12 late-lookup pivots fall back to memory | `scripts/loop`, coverage case monitor |
| Clock insertion and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps over all levels | all levels on the final layouts: `clk` 611.9 ps at SS (over), `axi_clk` 553.1 ps; skew 70.8 ps (SS), 80.3 ps (FF) | r08, `scripts/clocks` |
| Static IR drop | at most 3% (1% in a partition, 2% at the top) | lane 0.58%, pivot 0.47%; top's own cells 1.72% on the old RTL (partitions' power left out) | r10, r07 |
| DRC, LVS | clean | lane and pivot clean; top clean on the old RTL | r10, r09 |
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
