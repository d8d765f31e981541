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

Results so far stop at global placement, with ideal clocks (run r04 unless
another run is named).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | top -106.9 ps, lane -8.6 ps, pivot +102.7 ps | r04 |
| Core clock, setup at FF | | top +137.3 ps, lane +117.4 ps, pivot +187.0 ps | r04 |
| AXI clock, setup at SS | 500 MHz, 40 ps uncertainty | top +222.3 ps | r04 |
| Hold at FF | 8 ps uncertainty | lane +7.0 ps after the tree, at global route | r03 |
| Sustained merge rate | at least 0.95 entries per lane per cycle | 0.9507 (`+test=workload +seed=1`) | testbench |
| Dependent descriptors | measured, no target | 0.4586 (`+test=dependent +seed=2`) | testbench |
| Cells | lane 22,000, pivot 19,000, top 10,000 | lane 28,377, pivot 12,481, top 37,965 | r04 |
| SLVT share | at most 35% | lane 31.9%, pivot 0%, top 10.7% (synthesis) | r04 |
| Utilization at placement | lanes 53%, pivot 52% | lane 52.3%, pivot 53.2% | r04 |
| Channels between partitions | at most 12 um | 8 um | r02 |
| Outline | rectangular, about 3:1 | 530 x 162 um (3.3:1) | r02 |
| Forwarding loop | at most 10 cycles | 8 registers, compare to lane pivot port | `scripts/loop` |
| Clock insertion delay and skew | at most 600 ps (700 ps on `axi_clk`), 100 ps | lane alone: about 240 ps, 39 ps | r03 |
| Static IR drop | at most 3% per rail | not measured | |
| DRC, LVS, antennas | as a stock block | not run | |

The run records are in [runs/](runs/README.rst). The testbench figures come from
`signoff run signoff/row_update_engine.toml --only bench` on the commit that
holds this README.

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
runs the protocol models (outside CI, about five minutes). `cts-lane`,
`route-lane` and `final-lane` take the lane past placement. `make signoff` is not
yet part of the Makefile.

## Status

Not signed off. Open:

- The flow stops at global placement for the top and the pivot partition. The
  lane reached global routing (r03); its detailed routing stopped on 11 nets at
  the east banks' pins. GDS, hand-off views and `make signoff` are still to come.
- The top misses the placed setup goal of -50 ps by 57 ps (r04), on long
  register-to-register paths across the band.
- The top's own logic is 35,424 cells against a size bar of 30,000.
- The merge rate meets its goal on the sign-off seed with 0.0007 to spare; over
  40 workload seeds the mean is 0.945.
- Mutants: 29 of 30 and 20 of 20 caught (CI).
