# Snowfall-MXU

Snowfall-MXU is the INT8 systolic inference cluster of an edge NPU, in ASAP7 at
1.0 GHz at the slow corner. One cluster holds eight placements of a hardened
tile (`mxu_tile`: a 4 x 8 array of weight-stationary MACs, eight 256x32 weight
banks and four 64x64 accumulator banks) under a top (`mxu_cluster`) with the
activation spine, the weight and dictionary router, the drain arbiter, a
two-lane requantizer, the APB4 registers and the layer sequencer. Weights
arrive compressed (a trim code and a dictionary index for each weight) and are
expanded in the tile. The cluster does 256 MACs a cycle.

![Routed cluster: eight tiles around the central strip (run cluster-route-14, the A0 layout of releases 1.0 and 1.1)](runs/pictures/cluster_small.png)

## Revisions and status

The block has five revisions. Each ECO starts from the routed database of the
revision before it and keeps its outline, pins, macros and clock tree, so every
revision takes the same place in the NPU.

| revision | levels | what it changes |
|---|---|---|
| A0 | tile and top | the first layout, closed at 5 ps of hold uncertainty and 150 ps of data transition |
| B0 | tile and top | a scripted ECO of each A0 database to 10 ps and 100 ps, the foundry's aging guidance |
| B1 | top | a functional ECO of the B0 top that fixes two faults of A0 and B0 (record "B1 ECO of the routed B0 top") |
| B2 | tile and top | spare cells at both levels, with no change of function, placement, wiring or clock tree (record "B2 spare cells at both levels") |
| C0 | top | a metal-only ECO of the B2 top that fixes a fault of A0 to B2 (record "C0 metal-only ECO of the routed B2 top") |

On A0 and B0 a weight set cut short by `wgt_tlast` corrupts the next
layer's results, and a CLEAR can erase a parity error raised in its own
cycle (design review, A2 and A4). B1 fixes both. Both fixes are in the top, so B1 keeps the
B0 tile. Its RTL and testbench changes are patches in `eco/b1/`, which the
build applies to a copy.

C0 fixes the case of a packet that is too long, with an extra set whose last
words land in the cycle in which its layer's fence opens. On A0 to B2 that
landing is counted for the next layer, which then reads each of its sets one landing
early, gives wrong results and raises WGT_LENGTH, since its own fence finds
the extra landing still counted (specification, Revision C0; design review,
A5). The fix is one gate in the weight router. One spare AND3 of B2 is wired
into the landing register and four nets are routed again, with no cell
added, removed, resized or moved. C0's patches are in `eco/c0/` and apply
after B1's. Its tile is B2's.

Release 1.1 is commit 755349e. It holds A0 and B0 of both levels and B1 of
the top, in the design and flow of commit 08f0dd4 (record "Release 1.1").
Release 1.0, commit 551f7fb, held A0 and B0. B2 and C0 are in no release.

Each configuration's verdict, from its latest whole sign-off run:

| revision | configuration | `signoff run` | `signoff run --release` |
|---|---|---|---|
| A0 | `mxu_tile` | SIGNOFF PASS, 29 checks (c0-tiles) | SIGNOFF PASS, 29 checks (release-1.1) |
| A0 | `mxu_cluster` | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row (top-recheck-a0) | SIGNOFF FAIL: 29 pass, ir fails (release-1.1) |
| B0 | `mxu_tile_b0` | SIGNOFF PASS, 30 checks (c0-tiles) | SIGNOFF PASS, 30 checks (release-1.1) |
| B0 | `mxu_cluster_b0` | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row (release-1.1) | SIGNOFF FAIL: 30 pass, ir fails (release-1.1) |
| B1 | `mxu_cluster_b1` | SIGNOFF OPEN: 30 checks pass, ir open on its 'tool:' row (top-recheck-b1-2) | SIGNOFF FAIL: 30 pass, ir fails (release-1.1) |
| B2 | `mxu_tile_b2` | SIGNOFF PASS, 30 checks (c0-lane-1) | SIGNOFF PASS, 30 checks (release-1.2-try1) |
| B2 | `mxu_cluster_b2` | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row (b2-signoff-7) | not run |
| C0 | `mxu_cluster_c0` | SIGNOFF OPEN: 30 checks pass, ir open on its 'tool:' row (c0-lane-1) | not run |

A release run counts no pending row, so every top's release run fails on the
IR item alone. The runs judged the sources of these commits:

| run | commit | what it judged |
|---|---|---|
| release-1.1 | 08f0dd4 | A0 and B0 of both levels and B1 of the top, built from an empty folder |
| release-1.2-try1 | d0bc60e | the B2 tile, with the tile's sign-off bench of eleven runs, before the packet run and the collision sweeps joined it |
| b2-signoff-7 | 26dbe0a | the B2 top of b2-eco-4 |
| c0-tiles | 6f98d16 to c1f23b9 | the A0, B0 and B2 tiles of c0-build, with the tile's sign-off bench of twelve runs |
| c0-signoff-2 | c1f23b9, with the pending row of 083aa1b | the C0 top of c0-eco-3 |
| c0-lane-1 | 52b33e6 | the B2 tile and the C0 top, built from an empty folder by the steps of `make signoff` that C0's top needs |
| top-recheck-a0 | 9dc9e65 | the A0 top of c0-build |
| top-recheck-b1-2 | ff0b0e8 | the B1 top of c0-build |

Commits after 08f0dd4 change no RTL, constraint or flow step of A0, B0 or
B1. They add B2 and C0 with their flows, the proof `error_flags`, the cut
cases and collision sweeps, two more runs in the tile's sign-off bench, and
documents. The build c0-build, from the flow of c1f23b9, gave A0 to B2 the
layout figures of release 1.1 and b2-eco-4 again. Commits after c1f23b9
add C0's hand-off target, change the wording of one note that C0's fence
run prints and add C0's netlist to C0's build step (52b33e6), and otherwise
change documents, run records and the text of pending rows. The B0
top has had no whole sign-off run on the current testbench. Its RTL and
testbench are A0's, and CI runs A0's function checks at both levels.

## Targets and results

Every layout, timing and sign-off figure of A0, B0 and B1 is from run
release-1.1. B2's are from b2-eco-4 and its sign-off runs b2-signoff-3 to
b2-signoff-7, and C0's from c0-eco-3 and c0-signoff-2. The build c0-build
and its runs c0-tiles, top-recheck-a0 and top-recheck-b1-2 gave the same
figures again for the A0, B0 and B2 tiles and the A0 and B1 tops, and
c0-lane-1 for the B2 tile and the C0 top.

| target | specification | A0 | B0 | B1 | B2 | C0 | run |
|---|---|---|---|---|---|---|---|
| clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C; hold uncertainty 5 ps (A0), 10 ps (B0 to C0) | tile: setup +33.5 ps, hold +10.6 ps; top: setup +21.6 ps, hold +7.8 ps | tile: setup +33.8, hold +5.6; top: setup +21.6, hold +2.8 | top: setup +19.4 ps, hold +3.2 ps | tile: setup +33.8 ps, hold +5.7 ps; top: setup +19.4 ps, hold +3.2 ps | top: setup +19.4 ps, hold +3.2 ps | sign-off, worst corner |
| flat timing across both levels | no negative slack | setup +11.6 ps at SS, hold +6.5 ps at FF | setup +11.6, hold +4.7 | setup +9.7, hold +4.7 | setup +9.7, hold +4.7 | setup +9.7, hold +4.7 | `make flat-timing`, `b0-flat-timing`, `b1-flat-timing`, `c0-flat-timing` |
| MACs a cycle | 32 x columns (256) | 256.00 in every compute window; 169.4 over the layer against the formula's 168.7 | the same netlist function | the same rates in the four-state simulator | B1's function, the same bench | 256.00 and 169.37, the same bench with the fence cases | bench |
| cells | tile about 26,000, top about 15,000; locked bounds 52,000 and 30,000 synthesized | tile 19,978 synthesized, 23,501 routed; top 19,166 synthesized, 31,473 routed | tile 23,639, top 31,475 routed | top 19,303 synthesized, 31,656 routed | tile 24,191, top 33,192 routed (spares and ties included) | top 19,177 synthesized, 33,192 routed, as B2 | |
| SLVT share | at most 32% of cells | tile 5.6%, top 10.1% | tile 5.7%, top 10.1% | top 10.1% | tile 5.5%, top 9.7% | top 9.7% | `make *-targets` |
| max transition | data 150 ps (A0), 100 ps (B0 to C0); clocks 100 ps | clock pins at most 51.3 ps (tile), 69.6 ps (top) | at most 51.6 and 69.6 ps | top at most 70.2 ps | clock pins at most 51.6 ps (tile), 70.2 ps (top) | top clock pins at most 70.2 ps | sign-off, `make *-clock-slew` |
| static IR drop | 0.4% tile, 1.6% top | tile 0.29%; top: sign-off 2.60% (VDD and VSS), own check 0.875% and 1.473% | the same | top: sign-off 2.60% (VDD and VSS), own check 0.875% and 1.473% | tile 0.29%; top: sign-off 2.60% (VDD and VSS), own check 0.875% and 1.473% | top: sign-off 2.60% (VDD and VSS), own check 0.875% and 1.473% | sign-off, `make cluster-ir` |
| hold buffers | at most 8% of cell area after an ECO | tile 1.06%, top 1.10% | tile 1.06%, top 1.10% | top 1.09% | tile 1.04%, top 1.05% | top 1.05% | `make *-targets` |
| utilization | tile 52% (outline band 51% to 53%); the top has no target | tile 50.6% (misses), top 55.1% | tile 50.6% (misses), top 55.1% | top 55.1% | tile 51.1%, top 55.2% | top 55.2% | `make *-targets` on c0-build (the top is reported only) |
| ECO instances touched | at most 5% a level against the revision before | | tile 0.79% (185), top 0.01% (3) | top 1.79% (564), tile none | tile 2.34% (552), top 4.85% (1,536), all added | top: 2 rewired, no cell added, removed, resized or moved | ECO summary, `*-eco-check` |
| coverage | 90% of lines and branches | top 99.78% and 98.95%, tile 100% and 96.9% | the same | top 99.78% and 98.96% | top 99.78% and 98.96% | top 99.78% and 98.96% | sign-off coverage |
| mutants | sign-off's bars | top 93.3% of all and 80.0% of control mutants caught; tile 100% and 100% with its own testbench, 93.3% and 100% without it (as a release counts) | tile 93.3% and 100%, top as A0 | top 93.3% and 80.0%, the same survivors as A0 | tile 93.3% and 100% without its own testbench; top 93.3% and 80.0% | top 93.3% and 80.0% | sign-off mutants |

The outlines are frozen since A0: tile die 158.22 x 93.96 um, top die 669.06 x
334.53 um, channels between tiles 7.96 to 11.99 um (at most 12). Tile and
spine latency are 16 and 4 cycles, each held by an RTL assertion in every
bench run.

## Closed and open

Closed:

- The specification, the reference model, the RTL of both levels at eight
  columns, the cluster testbench (twelve runs) and the tile's own testbench.
- A0 and B0 at both levels and B1 at the top, with hand-off views (release
  1.1). The tiles are signed off, and the tops are open on the IR item alone.
- B2 at both levels: the spare-cell plan (design review, P1 to P11), its
  ECO, its own checks, and B1's patch carried on the top's spares (run
  b2-eco-4).
- C0 at the top: the fix of the fence-cycle landing as patches in `eco/c0/`,
  the fence cases, the metal-only ECO on one spare AND3 (run c0-eco-3), its
  own checks and its sign-off run, open on the IR item alone (c0-lane-1).
- Tests of the design review's findings: sets cut short by `wgt_tlast`, the
  drain interlock, the same-cycle collisions of the registers, the start
  rule under mutant 90's proofs, and the fence-cycle landing. Each test's
  result on the RTL of release 1.0 and of B1 is in the record "Verification
  status".
- The cases that release 1.1 listed as not run: a `wgt_tlast` on a header
  with DICT, a cut dictionary before a streamed layer, an extra cut set that
  begins after the fence and is dropped, a cut streamed layer with two output
  tiles, a START refused while another is pending at a layer's end, SHAPE
  and TILES writes against a launch, and CLEAR against WGT_LENGTH. Each
  passes on B1's function. On release 1.0 the two-tile cut after 30 beats
  fails, as the other long cuts do, and the rest pass.
- The tile's sign-off bench holds the packet run and the collision sweeps,
  as the top's does, and the A0, B0 and B2 tiles pass it (c0-tiles).

Open, with the best figure and the cause:

- Sign-off's static IR drop at the top reads 2.60% against 1.6% in every
  revision, and a retry with sign-off 1.6d on A0's and C0's tops read the
  same (ir-retry-2). The check feeds each tile's 86.8 mW in on the tile's
  centre line, although every one of the top's vias onto the tile's straps
  lands on a supply pin of the tile's abstract. It is a 'tool:' row of
  `signoff/pending`. Our own check, which spreads each tile's current over
  those vias, stands in at 0.875% and 1.473% (`make cluster-ir`).
- Faults of A0 and B0 that B1 fixes. Cuts of four beats or more into a
  weight set give wrong results in the next layer with no flag, and 24 short
  cuts without a reset overflow the landed-set count. A CLEAR erases a
  parity error raised in its own cycle or the two after. The tests that show
  them run only in B1's bench (`make cut-bad-input` and the parity sweep).
- The fault of A0 to B2 that C0 fixes. An extra set that lands in the
  fence's cycle is counted for the next layer (`make fence-bad-input` on
  B1's RTL, `make fence-release` on release 1.0's). Sign-off's bench takes
  twelve runs at most, so it runs the fence cases from offset -24 to -16
  inside the packet run, and the whole sweep of 116 cases runs in the
  four-state simulator alone (`make c0-fence-sweep`).
- The tile's utilization is 50.6% in A0 and B0, against the specification's
  52% and the outline's band of 51% to 53% (`make tile-targets`), with the
  outline frozen since A0. B2's spares bring it to 51.1%. The miss is a row
  of `signoff/pending`.
- Sign-off's mutants check leaves six survivors at the cluster (5, 13, 90,
  107, 109 and 110 in top-recheck-a0). Proofs show that no input at the ports
  shows any of them (record "Verification status", Mutant check), and mutant
  90's proofs rest on the start rule, which is proved too.
- The LAYERS_DONE wrap runs alone (`make bench-wrap`), not in sign-off's
  bench, because its 4.59 million cycles take 104 s in Verilator. Sign-off's
  bench noted 47 s for C0's twelve runs and 43 s for the tile's on a shared
  machine, over the 40 s that its note names, and both passed.
- No release holds B2 or C0. `make signoff` has not been run whole since C0
  joined it. The steps that C0's top needs ran from an empty build folder in
  run c0-lane-1, and each passed or was open on its pending row.
- B1's cones synthesized onto the spare kinds are not carried by B2's
  spares. `make b2-spare-synth` fails with 39 spares short (14 muxes at the
  register block, 8 AOI21, 9 OAI21 and 8 XOR2 at the requantizer), where
  B1's own cells are all carried (design review, P3; run b2-spare-synth-1).
  The mix is unchanged. C0's one-gate fix is the only one mapped onto the
  spares and timed, by hand. Scan capture with a used spare flop was not run
  (P9).
- Not run: scan capture and ATPG.
- SS and FF figures on SRAM paths, and the SRAMs' share of power and IR
  drop, rest on typical-only SRAM models and are estimates.

The record "Verification status" in [runs/](runs/runs.rst) lists every known
weakness of the verification.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the
OpenROAD flow scripts in `$FLOW_HOME`, Verilator, KLayout, Python 3 with
pytest, SymbiYosys, and the synthesis, layout, simulation and equivalence
tools listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, every bench run in the
four-state simulator, the tile's flow through placement with its checks and
early sign-off, the floorplan check and its failure on a bad input, and the
top's synthesis with its early sign-off.

`make signoff` rebuilds and judges every revision from RTL: A0 at both levels
to GDS, the B0 ECO of each (`make b0`), the B1 ECO of the top (`make b1`),
the B2 spare ECO of both levels (`make b2`), the C0 metal-only ECO of the top
(`make c0`), sign-off on all eight configurations in `signoff/`, and the own
checks of each. Every step runs even when one before it failed, and the
target fails at the end if any did. The steps run in three lanes: the tiles;
the tops of A0, B0 and B1; and the tops of B2 and C0, of which B2's is built
beside B1's sign-off run and judged after it. A top is built
once its tile is built, and judged once its tile has been judged, since the
top's `levels` check reads the tile's report. Each step's output is in
`build/signoff_steps/`. `SIGNOFF_JOBS` sets the sign-off runs' threads (eight
by default, as `NUM_CORES`). A top's sign-off run holds 12 to 15 GB in its
main process and up to about 20 GB with its tools. Two of them beside a
tile's run fill the 47 GB machine, so the lanes never judge two tops at once.
The tile lane took 2 h 21 min, and a top's sign-off run 96 min beside it
(release-1.2-try1). The whole run writes about 30 GB,
so it wants an idle machine with room on its disk. `make handoff` writes the
hand-off views of every revision into `build/handoff/`.

Own checks, each with a target that shows it failing on a broken input:

| target | what it checks |
|---|---|
| `*-targets` | utilization, SLVT share, hold-buffer area, channels, pin sides and order |
| `*-clock-slew`, `flat-timing` | clock-pin slew at each corner and mode; both levels' netlists timed together |
| `*-scan-flush`, `*-reset-x` | every scan chain flushed in simulation; no control output unknown after reset |
| `cluster-ir`, `cluster-ir-vias` | the top's static drop with each tile's current spread over its vias |
| `cluster-reset-reach`, `tile-route-timing` | reset paths through the synchronizers; SRAM clocks early against the registers |
| `*-b0-*`, `*-b1-*`, `*-b2-*`, `*-c0-*` | the same checks on each ECO's files, and the ECO against the revision before: touched share, macros in place, every clock net's wiring; for B2 also no cell moved and no net rewired; for C0 no cell or fill cell changed and only the nets of its changed cells routed again |
| `cluster-c0-spares`, `c0-fence-sweep` | the spare check on C0 with its used AND3 listed; every offset of the fence sweep on C0's RTL |
| `tile-b2-spares`, `cluster-b2-spares`, `b2-spare-carry` | the spare groups on the layout (mix, ties, keep-outs, room, distance, 50 um reach), and B1's added cells mapped onto the top's spares |
| `b2-spare-synth`, `b2-spare-synth-refusals` | B1's cones synthesized onto the spare kinds and mapped onto the top's spares (fails, see Open); why the synthesis needs a plain and a clear flop beside them (not in `make signoff`) |
| `formal-mutants`, `formal-start-rule`, `formal-error-flags` | proofs of the mutants that no port shows, of the start rule under them, and of the error flags against CLEAR (not in CI) |

The bad inputs are `targets-bad-input`, `cluster-targets-bad-input`,
`timing-checks-bad-input`, `netlist-sim-bad-input`, `cluster-ir-bad-input`,
`cluster-ir-vias-bad-input`, `reset-reach-bad-input`, `b0-checks-bad-input`,
`tile-b0-bad`, `tile-b0-bad-wire`, `packet-bad-input`, `cut-bad-input`,
`dict-cut-bad-input`, `late-cut-bad-input`, `header-cut-bad-input`,
`dropped-cut-bad-input`, `streamed-cut-bad-input`, `dict-stream-bad-input`,
`collide-bad-input`, `b2-spares-bad-input`, `b2-spare-synth-bad-input`,
`interlock-bad-input`, `fence-bad-input`, `c0-eco-check-bad-input`,
`cluster-c0-spares-bad-input`, `bench-wrap-bad-input`, `tile-bench-bad-input`,
`formal-mutants-bad-input`,
`formal-start-rule-bad-input` and `formal-error-flags-bad-input`.

| folder | what it holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `macros/` | SystemVerilog of A0 and B0; simulation models of the SRAMs and the ICG cell |
| `eco/b1/`, `eco/c0/` | B1's RTL and testbench patches and its list of changed registers (B2 has no patch); C0's, applied after B1's |
| `tb/`, `model/`, `formal/` | testbenches, the Python reference model, proofs |
| `constraints/`, `flow/`, `scripts/` | SDC by level and mode, layout and ECO scripts, own checks |
| `signoff/`, `designs/` | sign-off configurations, design descriptions and the pending list |
| `runs/` | run table, records, sign-off excerpts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
