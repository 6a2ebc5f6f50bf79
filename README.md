# Snowfall-MXU

Snowfall-MXU is the INT8 systolic inference cluster of an edge NPU, in ASAP7 at
1.0 GHz at the slow corner. One cluster holds eight placements of a hardened
tile (`mxu_tile`: a 4 x 8 array of weight-stationary MACs, eight 256x32 weight
banks and four 64x64 accumulator banks) under a top (`mxu_cluster`) with the
activation spine, the weight and dictionary router, the drain arbiter, a
two-lane requantizer, the APB4 registers and the layer sequencer. Weights
arrive compressed (a trim code and a dictionary index for each weight) and are
expanded in the tile. The cluster does 256 MACs a cycle.

![Routed tile, eight columns (run tile-route-3)](runs/pictures/tile_small.png)

The design is **not signed off**. The tile's A0 layout passes sign-off
(SIGNOFF PASS, run tile-route-3b); the top has reached detailed placement and
has no sign-off yet. Revision A0 is in
progress and the B0 ECO has not started. Each figure below names its run and
commit; the run records are in [runs/](runs/runs.rst).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C | tile routed: setup +22.1 ps at SS, hold +10.1 ps at FF (sign-off's figures) | tile-route-3, a5d7746 |
| top timing | 1.0 GHz at SS | placed: WNS -110.0 ps, TNS -317.2 ps in func (estimate, ideal clocks) | cluster-8col-place, 839207f |
| MACs a cycle | 32 x columns (256 at 8 columns) | 256.00 in every output tile's compute window; 169.4 over the layer against the formula's 168.7 | bench workload, f9866ef |
| columns | 4 to 8 | 8, set from the first synthesis | first synthesis, b3ee7c9 |
| tile cells | about 26,000 | 19,990 synthesized, 25,028 routed | tile-route-3, a5d7746 |
| tile utilization | 52% | 52.2% routed | tile-route-3, a5d7746 |
| tile outline | about 1.7:1 | 158.22 x 93.96 um die, 1.70:1 core | tile-route-3, a5d7746 |
| top outline | about 2:1 | 669.06 x 334.53 um | cluster-8col-place, 839207f |
| plain channels | at most 12 um | 7.96 to 11.99 um | cluster-8col-place, 839207f |
| SLVT share | at most 32% of cells | tile 4.5% placed; top not measured | tile-8col-place, 839207f |
| tile latency | at most 16 cycles | 16 (RTL assertion, checked in every bench run) | bench, f9866ef |
| spine latency | at most 4 cycles, equal for all tiles | 4 (RTL assertion, checked in every bench run) | bench, f9866ef |
| max transition | 150 ps (A0), clocks 100 ps | tile: every electrical item passes; the own clock-pin slew check is not written | tile-route-3, a5d7746 |
| static IR drop | 0.4% tile, 1.6% top | tile 0.29% (sign-off); top not run | tile-route-2, a5d7746 |
| hold buffers | at most 8% of cell area after B0 | tile 4.44% at A0 (flow's count) | tile-route-3, a5d7746 |
| sign-off | SIGNOFF PASS at both levels, A0 and B0 | tile A0: SIGNOFF PASS, 28 checks; top: lock, design, bench, mutants and early only; B0 not started | tile-route-3b, 47b4685 |

## What is closed and what is open

Closed for the trial netlist (issue of the same name): the specification, the
reference model and its tests, the RTL of both levels at eight columns, the
self-checking cluster testbench (Verilator and Poppy), the constraints by
mode, both levels through detailed placement on designed floorplans, the
mutant check at both levels and CI.

Open:

- the top's clock tree, routing and GDS, its placed timing (the stream
  handshakes gated by the west-edge reset pin miss their budget by up to
  110 ps), scan of the top's own flops, and its IR drop;
- the SRAM clocks are not yet early, as the specification's Clock trees
  section asks;
- the own checks of the first full pass (scan flush, flat timing, clock-pin
  slew, hold-buffer share, SLVT share, four-state simulation of control
  outputs) are not written;
- coverage is not yet in CI; the B0 ECO has not started;
- whatever a whole `signoff run` fails stands in `signoff/pending`.

Known weaknesses of the verification are listed in runs/verification.rst.

## Layout of the repository

| folder | what it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `mxu_tile.f`, `mxu_cluster.f` |
| `macros/` | own simulation models of the two SRAMs and the ICG cell |
| `tb/` | the cluster testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and report scripts by level |
| `signoff/`, `designs/` | sign-off configurations, design descriptions and the open items |
| `scripts/` | own checks (floorplan and scan targets) |
| `runs/` | run table, records and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the tools listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests; `signoff run --only
lock,design,bench,mutants` at both levels; every bench run in the four-state
simulator; the tile's flow through placement in a clean folder, with its
checks (unconstrained endpoints, unmatched constraints, macro legality,
supplies), the equivalence of the placed netlist with the RTL and the early
sign-off; the floorplan check and its failure on a bad input; and the top's
synthesis with its early sign-off.

Other targets: `make tile-place`, `make tile-gds` (the routed tile and its
GDS), `make tile-route-timing`, `make tile-route-picture`, `make
cluster-place`, `make cluster-timing`, `make cluster-picture`. A whole
sign-off of the tile is `signoff run signoff/mxu_tile.toml` after `make
tile-gds`.
