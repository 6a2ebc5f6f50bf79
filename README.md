# Snowfall-MXU

Snowfall-MXU is the INT8 systolic inference cluster of an edge NPU, in ASAP7 at
1.0 GHz at the slow corner. One cluster holds eight placements of a hardened
tile (`mxu_tile`: a 4 x 8 array of weight-stationary MACs, eight 256x32 weight
banks and four 64x64 accumulator banks) under a top (`mxu_cluster`) with the
activation spine, the weight and dictionary router, the drain arbiter, a
two-lane requantizer, the APB4 registers and the layer sequencer. Weights
arrive compressed (a trim code and a dictionary index for each weight) and are
expanded in the tile. The cluster does 256 MACs a cycle.

![Routed cluster: eight tiles around the central strip (run cluster-route-14, the layout of release 1.0)](runs/pictures/cluster_small.png)

**Release 1.0** is commit 551f7fb (tag `v1.0`): the design and flow of commit
e3d6d00 with the records of its release run. Its figures come from
one `make signoff` on a clean clone of commit e3d6d00 (run release-1.0,
record "Release 1.0" in [runs/](runs/runs.rst)). It rebuilt both levels from
RTL and judged A0 in full: both sign-off runs and every own check. Its B0
half then stopped when the disk filled up with old build folders, so the B0
steps were run again in the same clone, step by step as `make signoff` runs
them. The top's two release runs were made later on the same clone and
build, and compared their figures with the run's record. Commits after
e3d6d00 change no RTL, constraint or layout script. They change documents,
records and the text of the pending rows, and after the release commit the
testbench's stall run (a check of the gap after a long stall, which the
specification now gives) and two proofs under `formal/`. Neither changes a
figure of the table below; the stall run's new check was run in sign-off's
bench and mutants checks on commit 1de6247 (record "Verification status", Mutant 90).

| revision | level | `make signoff` (with `--record`) | `signoff run --release` |
|---|---|---|---|
| A0 | `mxu_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| A0 | `mxu_cluster` | SIGNOFF OPEN, 28 checks pass, ir open on its 'tool:' row | SIGNOFF FAIL: 29 checks pass, ir fails (a release counts no pending row) |
| B0 | `mxu_tile` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| B0 | `mxu_cluster` | SIGNOFF OPEN, 29 checks pass, ir open on its 'tool:' row | SIGNOFF FAIL: 30 checks pass, ir fails (a release counts no pending row) |

So the tile is signed off in both revisions, and the cluster is not: in both
revisions its only open item is sign-off's static IR drop, which is on a
'tool:' row of `signoff/pending` (see below), and which fails the cluster's
release runs. Every own check passed.

## Targets and results

Each figure is from the run release-1.0 unless the last column names another.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C; hold uncertainty 5 ps (A0), 10 ps (B0) | tile: setup +33.5 ps, hold +10.6 ps; top: setup +21.6 ps, hold +7.8 ps (sign-off, worst corner) | tile: setup +33.8 ps, hold +5.6 ps; top: setup +21.6 ps, hold +2.8 ps (sign-off, worst corner, 10 ps hold uncertainty) | |
| flat timing across both levels | no negative slack | setup +11.6 ps at SS, hold +6.5 ps at FF | setup +11.6 ps at SS, hold +4.7 ps at FF | `make flat-timing`, `b0-flat-timing` |
| MACs a cycle | 32 x columns (256 at 8 columns) | 256.00 in every output tile's compute window; 169.4 over the layer against the formula's 168.7 | the same netlist function (equivalence) | bench |
| columns | 4 to 8 | 8, set from the first synthesis | | first synthesis |
| tile cells | about 26,000; the locked bound of 52,000 synthesized | 19,978 synthesized, 23,501 routed | 23,639 routed (185 touched) | |
| top cells | about 15,000; the locked bound of 30,000 synthesized | 19,166 synthesized, 31,473 routed with scan, tree, repair and hold buffers | 31,475 routed (3 touched) | |
| tile utilization | 52% | 51.5% (sign-off, taps counted), 50.6% without taps | | |
| outline | tile about 1.7:1, top about 2:1 | tile die 158.22 x 93.96 um (14,866 um2); top die 669.06 x 334.53 um (223,820 um2) | frozen | |
| plain channels | at most 12 um | 7.96 to 11.99 um | frozen | `make cluster-targets` |
| SLVT share | at most 32% of cells | tile 5.6%, top 10.1% | tile 5.7%, top 10.1% | `make *-targets` |
| tile latency | at most 16 cycles | 16 (RTL assertion, every bench run) | | bench |
| spine latency | at most 4 cycles, equal for all tiles | 4 (RTL assertion, every bench run) | | bench |
| max transition | data 150 ps (A0), 100 ps (B0); clocks 100 ps | every electrical item passes; clock pins at most 51.3 ps (tile) and 69.6 ps (top) at SS | every electrical item passes at 100 ps; clock pins at most 51.6 ps (tile) and 69.6 ps (top) at SS | sign-off, `make *-clock-slew` |
| static IR drop | 0.4% tile, 1.6% top | tile 0.29% (sign-off); top: sign-off 2.60% (VDD) and 2.60% (VSS), a fault of the check; own check 0.88% and 1.47% | tile 0.29% (sign-off); top: sign-off 2.60% and 2.60%, own check 0.88% and 1.47% | sign-off, `make cluster-ir` |
| hold buffers | at most 8% of cell area after B0 | tile 1.06%, top 1.10% | tile 1.06%, top 1.10% | `make *-targets`, B0 summary |
| B0 instances touched | at most 5% a level | | tile 0.79% (185), top 0.01% (3) | B0 summary |
| power (bench workload, TT) | | tile 86.8 mW, top 705.7 mW with its eight tiles | tile 86.8 mW, top 705.8 mW | sign-off power |
| coverage | 90% of lines and branches | top 99.78% and 98.95%, tile 100% and 96.9% | | sign-off coverage |
| mutants | sign-off's bars | top 93.3% of all and 80.0% of control mutants caught; tile 100% and 100%, two of them only by the tile's own testbench; every survivor has a test or a proof; cluster 90's proof rests on one rule argued by reading (record "Verification status", Mutant 90) | | sign-off mutants |

## What is closed and what is open

Closed, in release 1.0:

- The specification, the reference model and its tests, the RTL of both
  levels at eight columns, the cluster testbench (twelve runs) and the tile's
  own testbench, both in Verilator and the four-state simulator.
- Weight packets with too many or too few sets. They finish their layer,
  extra sets are dropped at the fence, and STATUS[5] WGT_LENGTH tells
  software (design review, A1).
- Revision A0 at both levels: scan with lockup latches, clock trees, the
  top's hold repaired once on missed ends only (561 hold buffers, 1.10% of
  its cell area, where cluster-route-8 had 3,514 and 6.34%), the top's grid
  with M7 straps at each tile's centre line, routing and GDS with the tiles'
  GDS in the top's.
- Revision B0 at both levels, as a scripted ECO on each routed A0 database
  (`make b0`), with every clock net's wiring held, its own sign-off
  configurations and B0 constraints by mode, and B0 own checks.
- Hand-off views of both revisions at both levels (`make handoff`).
- Every own check passes on the release run, and each was seen to fail on a
  bad input.
- The locked limits' cell counts are stated in the specification as bounds
  at twice each level's estimate, and the top's synthesized size is broken
  down by unit there.

Open, with the best figure and the cause:

- Sign-off's static IR drop at the top, in both revisions: 2.60% on VDD and
  2.60% on VSS against 1.6% (release-1.0). The check gives each tile its
  86.8 mW as one instance and feeds it in on the tile's vertical centre line,
  although every one of the top's V6 vias onto the tile's straps lands on a
  supply pin of the tile's abstract (`make cluster-ir-vias`). Three grids
  were tried, and the best is in place (record "IR drop of the top's grid").
  It is a 'tool:' row of `signoff/pending`. Our own check, which spreads each
  tile's current over those vias, stands in and reads 0.88% and 1.47%.
- Cluster mutant 90 survives the mutants check. It makes the requantizer's
  stage 2 wait for stage 3. Two proofs added after release 1.0 (`make
  formal-mutants`) show that no input at the ports reaches the cycle where it
  differs, but they rest on one rule that is argued by reading and a
  simulation probe and is not proven: a tile's drain starts only while idle
  (record "Verification status", Mutant 90).
- Found by reading and not run: a `wgt_tlast` inside a set can leave the
  tiles' count of landed words part-way through a set, and `drain_done` may
  raise `act_tready` one cycle before the arbiter has taken tile 7's last
  word (record "Verification status", Known weaknesses).
- In shift mode sign-off's timing audit lists the eight tiles' `core_rst_n`
  pins and the D pin of `u_apb_crossing.core_alive` as unconstrained
  endpoints, because only the reset pin, which has no input delay, reaches
  them there. Sign-off's own timing run does time them by the 10 ns reset
  bound: its shift-mode results on release-1.0 give setup slack of +9.35 to
  +9.41 ns at the tile pins and +9.53 ns at `core_alive` at SS. Their hold is
  not checked, since the constraints make hold from the reset pin a false
  path.
- Scan is flushed in simulation, but no capture has been simulated and no
  ATPG has run.
- SS and FF figures on SRAM paths, and the SRAMs' share of power and IR
  drop, rest on typical-only SRAM models and are estimates.
- The top's setup margin in sign-off is +21.6 ps, on the register path into
  `u_registers.staging_sets_m1`. The requantizer's multiply is not the worst
  path, but it still leans on the repair's 15 ps setup margin (record "Hold
  buffers at the top by path class", Requantizer).

Known weaknesses of the verification are listed in the record "Verification status" in runs/.

## RTL freeze

RTL freeze was declared for revision A0 at commit d85254f. Since then one
RTL change went in, for a review finding (design review, A1): the weight
router, the sequencer and the registers, for weight packets with the wrong
number of sets. B0 changes no RTL. The outlines, frozen with the RTL and
held by the locked limits' goal on `die_area_um2`:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `mxu_tile` | 158.22 x 93.96 | 156.06 x 91.80 (1.08 um margin) | 51.5% (sign-off: cells with taps and macros over the core), 50.6% without taps |
| `mxu_cluster` | 669.06 x 334.53 | 669.06 x 334.53 | 55.1% (own check: cells and tiles over the core, taps not counted) |

## Layout of the repository

| folder | what it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `mxu_tile.f`, `mxu_cluster.f` |
| `macros/` | own simulation models of the two SRAMs and the ICG cell |
| `tb/` | the cluster testbench and the tile testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree and report scripts by level |
| `signoff/`, `designs/` | sign-off configurations, design descriptions and the open items |
| `scripts/` | own checks (floorplan, scan targets, reset reach) |
| `formal/` | proofs of mutants that no port shows |
| `runs/` | run table, records and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools listed
in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests; `signoff run --only
lock,design,bench,coverage,mutants` at both levels; every bench run in the
four-state simulator; the tile's flow through placement in a clean folder,
with its checks (unconstrained endpoints, unmatched constraints, macro
legality, supplies), the equivalence of the placed netlist with the RTL and
the early sign-off; the floorplan check and its failure on a bad input; and
the top's synthesis with its early sign-off.

`make signoff` rebuilds both levels to GDS (`make tile-gds`, then `make
cluster-gds`, whose tile views are written from the routed tile), runs the
B0 ECO on each (`make tile-b0`, then `make cluster-b0`, which reads the B0
tile's views), runs the sign-off command on all four configurations
(`signoff/mxu_tile.toml`, `mxu_cluster.toml`, `mxu_tile_b0.toml`,
`mxu_cluster_b0.toml`) and then the own checks. Every step runs even when one
before it failed, and the target fails at the end if any did. `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, as the release run did.
On eight threads its A0 half took 1 h 34 min and its B0 half 1 h 46 min
(release-1.0). A top's sign-off run holds about 8 GB of memory and writes
about 6 GB, and the whole run about 20 GB, so it wants a machine with room
to spare: the release run's first B0 attempt stopped on a full disk.

| target | what it checks |
|---|---|
| `tile-targets`, `cluster-targets` | utilization, SLVT share, hold-buffer area, channels, pin sides and order |
| `tile-clock-slew`, `cluster-clock-slew` | slew at every clock-tree pin, each corner and mode, at most 100 ps |
| `tile-scan-flush`, `cluster-scan-flush` | every chain traced in the netlist and flushed in simulation |
| `tile-reset-x`, `cluster-reset-x` | no control output unknown after reset, from an all-X start |
| `tile-route-timing` | timing at both corners and every SRAM clock early against the registers |
| `flat-timing` | both levels' netlists and parasitics together, each corner and mode |
| `cluster-reset-reach` | each reset pin reaches registers only through the synchronizers' test-mode arm, in both modes |
| `cluster-ir` | the top's static drop with each tile's current spread over its vias |
| `cluster-ir-vias` | every top via over a tile lands on the tile's supply pin in its abstract, and how sign-off's solution divides each tile's current over those vias |
| `tile-b0-eco-check`, `cluster-b0-eco-check` | B0 against A0: touched-instance share, macros and tiles in place, every clock net's wiring shape by shape |
| `tile-b0-targets`, `cluster-b0-targets`, `tile-b0-clock-slew`, `cluster-b0-clock-slew`, `b0-flat-timing`, `cluster-b0-ir`, `*-b0-scan-flush`, `*-b0-reset-x` | the A0 checks above, on the B0 files with B0's constraints |

Each own check has a target that shows it failing on a broken input:
`targets-bad-input`, `cluster-targets-bad-input`, `timing-checks-bad-input`,
`netlist-sim-bad-input`, `cluster-ir-bad-input`, `cluster-ir-vias-bad-input`,
`reset-reach-bad-input`, `b0-checks-bad-input`, `tile-b0-bad` and
`tile-b0-bad-wire`. `packet-bad-input` shows the weight-packet run failing on
a sequencer that frees resident slots, and `collide-bad-input` shows the
same-cycle collision sweeps of the sequence run failing on four broken
register files. `bench-wrap` runs the LAYERS_DONE wrap, which is too long for
a sign-off run, and `bench-wrap-bad-input` shows it failing on a counter that
stops at its top.

The tile also has a testbench of its own at its ports, which its sign-off
configuration runs as an extra bench. `make tile-bench` runs it in the
simulator, and `make tile-bench-bad-input` shows it failing on two broken
tiles. `make formal-mutants` runs the proofs of the mutants that no legal
input at the ports can show, and `make formal-mutants-bad-input` shows each
proof failing on a real fault. Neither proof target is part of CI; see the
record "Verification status", Proofs.

`make handoff` writes the hand-off views of both revisions at both levels
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and
B0's ECO scripts) into `build/handoff/a0` and `build/handoff/b0`; the
integration notes say what each view is and how the NPU uses them.
Other targets: `make tile-place`, `make tile-route-picture`, `make
cluster-place`, `make cluster-stage-timing STAGE=6_final`, `make
cluster-picture PICTURE_STAGE=6_final`.
