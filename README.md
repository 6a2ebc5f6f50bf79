# Snowfall-MXU

Snowfall-MXU is the INT8 systolic inference cluster of an edge NPU, in ASAP7 at
1.0 GHz at the slow corner. One cluster holds eight placements of a hardened
tile (`mxu_tile`: a 4 x 8 array of weight-stationary MACs, eight 256x32 weight
banks and four 64x64 accumulator banks) under a top (`mxu_cluster`) with the
activation spine, the weight and dictionary router, the drain arbiter, a
two-lane requantizer, the APB4 registers and the layer sequencer. Weights
arrive compressed (a trim code and a dictionary index for each weight) and are
expanded in the tile. The cluster does 256 MACs a cycle.

![Placed tile, eight columns (run tile-8col-place)](runs/pictures/tile_small.png)

The design is **not signed off**. It has reached detailed placement at both
levels (revision A0 in progress); the B0 ECO has not started. Figures below
come from commit 839207f unless a row says otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C | tile placed: WNS +56.0 ps, TNS 0 (ideal clocks) | tile-8col-place |
| top timing | 1.0 GHz at SS | placed: WNS -110.0 ps, TNS -317.2 ps (func, estimate) | cluster-8col-place |
| MACs a cycle | 32 x columns (256 at 8 columns) | 256 in the compute window, bench workload | see Verification |
| columns | 4 to 8 | 8, set from the first synthesis | first_synthesis |
| tile cells | about 26,000 | 19,990 synthesized, 22,937 placed | tile-8col-place |
| tile utilization | 52% | 51% placed | tile-8col-place |
| tile outline | about 1.7:1 | 158.22 x 93.96 um die, 1.70:1 core | tile-8col-place |
| top outline | about 2:1 | 669.06 x 334.53 um | cluster-8col-place |
| plain channels | at most 12 um | 7.96 to 11.99 um | cluster-8col-place |
| SLVT share | at most 32% of cells | tile 4.5% | tile-8col-place |
| tile latency | at most 16 cycles | 16 (RTL assertion) | bench |
| spine latency | at most 4 cycles, equal for all tiles | 4 (RTL assertion) | bench |
| setup and hold uncertainty | 30 ps, 5 ps (A0), 10 ps (B0) | in the constraints; hold not judged yet | |
| max transition | 150 ps (A0), 100 ps (B0), clocks 100 ps | in the constraints; not measured after a tree | |
| static IR drop | 0.4% tile, 1.6% top | tile 0.25% (flow estimate, six columns) | tile-6col-place |
| hold buffers | at most 8% of cell area after B0 | not run | |
| sign-off | SIGNOFF PASS at both levels, A0 and B0 | not run beyond lock, design, bench and early | |

The run records are in [runs/](runs/runs.rst).

## What is closed and what is open

Closed for the trial netlist: the specification, the reference model and its
tests, the RTL of both levels at eight columns, the self-checking cluster
testbench, the constraints by mode, and both levels through detailed placement
on designed floorplans.

Open: clock trees, routing and GDS at both levels, the top's placed timing
(the reset-gated stream handshakes), scan of the top's own flops, IR drop and
every whole `signoff run`, then the B0 ECO. The items that sign-off fails stand
in `signoff/pending`.

## Layout of the repository

| folder | what it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `mxu_tile.f`, `mxu_cluster.f` |
| `macros/` | own simulation models of the two SRAMs and the ICG cell |
| `tb/` | the cluster testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan and report scripts by level |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/` | own checks (floorplan and scan targets) |
| `runs/` | run table, records and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, Verilator, Python 3 with pytest, and
the tools listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests; `signoff run --only lock,design,bench`
at both levels; the tile's flow through placement in a clean folder, with
its checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies), the equivalence of the placed netlist with the RTL and the early
sign-off; the floorplan check and its failure on a bad input; and the top's
synthesis with its early sign-off.

Other targets: `make tile-place`, `make tile-timing`, `make tile-picture`,
`make cluster-place`, `make cluster-timing`, `make cluster-picture`.
