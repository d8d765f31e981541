# Sparse LU row-update engine

The row-update engine applies one pivot row of a sparse LU factorization to its
target rows, for the solver accelerator of a circuit simulator. Four lane
partitions merge target rows with the pivot row in column order with an FP32
fused multiply-subtract, a pivot partition stages pivots and tracks rows in
flight, and the top moves rows between the LPDDR5X memory controller and the
partitions. It is built in ASAP7 for a 1.0 GHz core clock at the SS corner, with
18 SRAM macros.

![Placed top level](runs/pictures/row_update_engine_place.png)

## Targets and results

Results so far stop at global placement, with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | top -588.4 ps, lane -2.0 ps, pivot +98.9 ps | r02 |
| AXI clock, setup at SS | 500 MHz, 40 ps uncertainty | top +220.9 ps | r02 |
| Hold at FF | 8 ps uncertainty | not measured (no clock tree) | |
| Cells | lane 22,000, pivot 19,000, top 10,000 | lane 28,580, pivot 12,164, top 37,221 | r01 |
| SLVT share | at most 35% | lane 31.4%, pivot 0%, top 10.6% (synthesis) | r01 |
| Utilization at the start of placement | lanes 53%, pivot 52% | lane 53.2%, pivot 52.6% | r02 |
| Channels between partitions | at most 12 um | 8 um | r02 |
| Outline | rectangular, about 3:1 | 530 x 162 um (3.3:1) | r02 |
| Clock insertion delay and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps | not measured | |
| Static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, antennas | as a stock block | not run | |

The run records are in [runs/](runs/README.rst).

## Test

```
make ci
```

This is what `.ci/run` calls. It checks the RTL list, runs the sign-off
command's design and testbench checks at each level, takes the lane and the
pivot partition through global placement and the top through synthesis, runs the
early sign-off on each level, and checks the placed lane's macros, floorplan and
scan chains.

## Tools

- OpenROAD-flow-scripts with the ASAP7 platform, found through `FLOW_HOME`
  (`/opt/orfs/flow` by default)
- Yosys with `read_slang` built in
- Verilator and Icarus Verilog
- KLayout and its Python module, for the layout pictures
- rumur, for the protocol models (`make model`)
- the installed `signoff` command, which is the project's sign-off

## Make targets

| Target | Does |
|---|---|
| `make` | every level through global placement |
| `make lane`, `make pivot`, `make row_update_engine` (`make top`) | one level through global placement and placed timing |
| `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL` | one stage of one level |
| `views-lane`, `views-pivot` | a partition's abstract LEF and Liberty views, which the top reads |
| `check-LEVEL` | the placed level against the floorplan and scan targets |
| `make ci` | the CI steps above |
| `clean`, `clean-LEVEL` | removes what the flow wrote |

Every stage reruns only when the content of its inputs changes. `make model`
and `make signoff` are described in the specification and are not yet part of
the Makefile.

## Status

Not signed off. Open:

- The flow stops at global placement. Clock tree, routing, GDS, the hand-off
  views and `make signoff` are still to come.
- The top fails setup by 588 ps at SS. Its worst paths start at input ports that
  drive logic without a register, and in the dispatch's address arithmetic.
- The top's logic is 34,861 cells against a size bar of 30,000.
- The top's placement did not reach the placer's congestion target.
- The ceded-strip revision has not been built.

The design is specified in `doc/specification.rst` and `doc/interface.rst`, and
the design review is kept in `doc/design_review.rst`.
