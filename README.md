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

Release 1.1 is commit 755349e. It holds revisions A0 and B0 of both levels
and revision B1 of the top: the design and flow of commit 08f0dd4, built and
judged by one `make signoff` on a clean clone with an empty build folder (run
release-1.1, record "Release 1.1" in [runs/](runs/runs.rst)). Release 1.0
(commit 551f7fb) held A0 and B0 alone, and release 1.1 rebuilt them with
every recorded figure unchanged. No later release has been made. Release
1.2's first attempt (run release-1.2-try1, record "Release 1.2") was stopped
after a make rule rebuilt the B0 tile behind its sign-off run, which commit
8d41f1b mends, so B2 and C0 are outside any release.

Revision B1 fixes two faults of A0 and B0 that tests written after release
1.0 found: a weight set cut short by `wgt_tlast` corrupts the next layer's
results, and a CLEAR can erase a parity error raised in its own cycle
(design review, A2 and A4). Both fixes are in the top, so B1 keeps the B0
tile. B1 is a functional ECO of the routed B0 top, whose RTL and testbench
changes are patches in `eco/b1/` that the build applies to a copy (record
"B1 ECO of the routed B0 top").

Revision B2 is the block's ECO plan: spare cells in the B0 tile
(`mxu_tile_b2`) and the B1 top (`mxu_cluster_b2`), added as an ECO of each
routed database with no change of function, placement, wiring or clock tree
(specification, Late changes and spare cells; record "B2 spare cells at both
levels").

Revision C0 fixes a fault that A0, B0, B1 and B2 all carry. An extra set of
a packet that is too long, whose last words land in the cycle in which its
layer's fence opens, is counted for the next layer, which then reads each of
its sets one landing early and gives wrong results with no flag of its own
(specification, Revision C0; design review, A5). The fix is one gate in the
weight router, in the top. C0 is a metal-only ECO of the routed B2 top
(`mxu_cluster_c0`): one spare AND3 is wired into the landing register, no
cell is added, removed, resized or moved, and four nets are routed again
(record "C0 metal-only ECO of the routed B2 top"). Its RTL and testbench
changes are patches in `eco/c0/`, applied after B1's. Its tile is B2's.

| revision | level | `make signoff` (release-1.1) | `signoff run --release` (release-1.1) |
|---|---|---|---|
| A0 | `mxu_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| A0 | `mxu_cluster` | SIGNOFF OPEN: 28 checks pass, ir open on its 'tool:' row | SIGNOFF FAIL: 29 pass, ir fails |
| B0 | `mxu_tile` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| B0 | `mxu_cluster` | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row | SIGNOFF FAIL: 30 pass, ir fails |
| B1 | `mxu_cluster` | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row | SIGNOFF FAIL: 30 pass, ir fails |

B1's tile is B0's. A release run counts no pending row, so the top's release
runs fail on the IR item alone. B2's sign-off runs so far (runs
b2-signoff-3 to b2-signoff-7, on commits cfeddb8, 054d231 and 26dbe0a, and
the tile's runs in release-1.2-try1 on d0bc60e) are outside any release:

| revision | level | spares and tie cells | touched | `signoff run` |
|---|---|---|---|---|
| B2 | `mxu_tile_b2` | 504 and 48 in 24 groups | 2.34% against B0 | SIGNOFF PASS, 29 checks (b2-signoff-3, b2-signoff-6, release-1.2-try1); with `--release`, SIGNOFF PASS, 30 checks (release-1.2-try1) |
| B2 | `mxu_cluster_b2` | 1,402 and 134 in 72 groups | 4.85% against B1 | SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row (b2-signoff-7) |

Commits after 08f0dd4 add B2 and C0 with their flows, the proof
`error_flags`, the cut cases and collision sweeps that ran after release 1.1,
two more runs in the tile's sign-off bench, and documents. They change no
RTL, no constraint and no flow step of A0, B0 or B1 (8d41f1b mends a make
rule that decides when B0 is rebuilt, not how): the ECO sessions that B0 and
B1 share with B2 and C0 take new settings whose defaults keep B0's and B1's
behaviour. C0 is built on B2, so every earlier ECO script stays in the build.

The build of run c0-build, from the flow of c1f23b9, whose layouts of A0 to
B2 repeat release 1.1's and b2-eco-4's figures, judged the three tiles again with the tile's
sign-off bench, which now has twelve runs with the packet run and the
collision sweeps, and judged C0's top:

| revision | configuration | touched | `signoff run` |
|---|---|---|---|
| A0 | `mxu_tile` | | SIGNOFF PASS, 29 checks (c0-tiles) |
| B0 | `mxu_tile_b0` | | SIGNOFF PASS, 30 checks (c0-tiles) |
| B2 | `mxu_tile_b2` | | SIGNOFF PASS, 30 checks (c0-tiles) |
| C0 | `mxu_cluster_c0` | 2 instances rewired, 1 of 1,402 spares used, no cell added or moved | SIGNOFF FAIL: 29 checks pass; ir fails on the 'tool:' fault, because its pending row came during the run, and record finds no row for C0 in `runs/signoff.csv` yet (c0-signoff-1, sources of c1f23b9); with the row in place, SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row, its figures recorded (c0-signoff-2, the same sources) |

## Targets and results

Every layout, timing and sign-off figure of A0, B0 and B1 is from run
release-1.1. Release 1.0 gave the same figures for A0 and B0, and b1-eco-6
and b1-signoff-2 the same for B1. B2's figures are from b2-eco-4 and its
sign-off runs (b2-signoff-3 to b2-signoff-7), which are outside any release.
C0's are from c0-eco-3 and c0-signoff-1, and that build and its tile
runs (c0-build, c0-tiles) gave A0's, B0's and B2's figures again.

| target | specification | A0 | B0 | B1 | B2 | C0 | run |
|---|---|---|---|---|---|---|---|
| clock, core_clk | 1.0 GHz at SS, 0.63 V, 100 C; hold uncertainty 5 ps (A0), 10 ps (B0 to C0) | tile: setup +33.5 ps, hold +10.6 ps; top: setup +21.6 ps, hold +7.8 ps | tile: setup +33.8, hold +5.6; top: setup +21.6, hold +2.8 | top: setup +19.4 ps, hold +3.2 ps | tile: setup +33.8 ps, hold +5.7 ps; top: setup +19.4 ps, hold +3.2 ps | top: setup +19.4 ps, hold +3.2 ps | sign-off, worst corner |
| flat timing across both levels | no negative slack | setup +11.6 ps at SS, hold +6.5 ps at FF | setup +11.6, hold +4.7 | setup +9.7, hold +4.7 | setup +9.7, hold +4.7 | setup +9.7, hold +4.7 | `make flat-timing`, `b0-flat-timing`, `b1-flat-timing`, `c0-flat-timing` |
| MACs a cycle | 32 x columns (256) | 256.00 in every compute window; 169.4 over the layer against the formula's 168.7 | the same netlist function | the same rates in the four-state simulator | B1's function, the same bench | 256.00 and 169.37, the same bench with the fence cases | bench |
| cells | tile about 26,000, top about 15,000; locked bounds 52,000 and 30,000 synthesized | tile 19,978 synthesized, 23,501 routed; top 19,166 synthesized, 31,473 routed | tile 23,639, top 31,475 routed | top 19,303 synthesized, 31,656 routed | tile 24,191, top 33,192 routed (spares and ties included) | top 19,177 synthesized, 33,192 routed, as B2 | |
| SLVT share | at most 32% of cells | tile 5.6%, top 10.1% | tile 5.7%, top 10.1% | top 10.1% | tile 5.5%, top 9.7% | top 9.7% | `make *-targets` |
| max transition | data 150 ps (A0), 100 ps (B0 to C0); clocks 100 ps | clock pins at most 51.3 ps (tile), 69.6 ps (top) | at most 51.6 and 69.6 ps | top at most 70.2 ps | clock pins at most 51.6 ps (tile), 70.2 ps (top) | top clock pins at most 70.2 ps | sign-off, `make *-clock-slew` |
| static IR drop | 0.4% tile, 1.6% top | tile 0.29%; top: sign-off 2.60% (VDD and VSS), own check 0.88% and 1.47% | the same | top: sign-off 2.60% (VDD and VSS), own check 0.88% and 1.47% | tile 0.29%; top: sign-off 2.60% (VDD and VSS), own check 0.88% and 1.47% | top: sign-off 2.60% (VDD and VSS), own check 0.875% and 1.473% | sign-off, `make cluster-ir` |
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
- A0 and B0 at both levels and B1 at the top, signed off at the tile and
  open only on the IR item at the top, with hand-off views (release 1.1).
- The reading findings of release 1.0, run as tests: a set cut short by
  `wgt_tlast`, the drain interlock, the same-cycle collisions of the
  registers, and the start rule under mutant 90's proofs, now proved. Each
  test's result on the release RTL is in the record "Verification status".
- B1 at the top: its ECO, B0's own checks on its files, and its sign-off and
  release runs.
- After release 1.1, and outside its sign-off runs: the cases that release
  1.1 listed as not run, in the packet and sequence runs (a `wgt_tlast` on a
  header with DICT, a cut dictionary before a streamed layer, an extra cut
  set that begins after the fence and is dropped, a cut streamed layer with
  two output tiles, a START refused while another is pending at a layer's
  end, SHAPE and TILES writes against a launch, CLEAR against WGT_LENGTH).
  Each passes on B1's function, and each but the two-tile cut after 30 beats
  passes on release 1.0 too, which fails it as it fails the other long cuts.
  The packet run's watchdog is 400,000 cycles, about twice what B1's packet
  run takes (192,634).
- The spare-cell plan, reviewed before B2 went into a release (design
  review, P1 to P11), and B2 at both levels: its ECO, its own checks and B1's
  patch carried on its spares (run b2-eco-4).
- C0 at the top: the fix of the fence-cycle landing as patches in `eco/c0/`,
  the fence cases that fail on B1's and release 1.0's RTL and pass on C0's,
  the metal-only ECO on one spare AND3 (run c0-eco-3), its own checks and
  its sign-off run, open only on the IR item's 'tool:' row (c0-signoff-2).
- The tile's sign-off bench has the packet run and the collision sweeps of
  the sequence run, as the top's has, and the A0, B0 and B2 tiles pass it
  (run c0-tiles).

Open, with the best figure and the cause:

- Sign-off's static IR drop at the top, in every revision: 2.60% against
  1.6% (release-1.1), the same with sign-off 1.6d as before. The check
  feeds each tile's 86.8 mW in on the tile's centre line, although every one of the top's vias onto the tile's straps
  lands on a supply pin of the tile's abstract. It is a 'tool:' row of
  `signoff/pending`, and our own check, which spreads each tile's current
  over those vias, stands in at 0.88% and 1.47% (`make cluster-ir`).
- Faults of A0 and B0 that B1 fixes: cuts of four beats or more into a
  weight set give wrong results in the next layer with no flag, and 24 short
  cuts without a reset overflow the landed-set count; a CLEAR erases a parity
  error raised in its own cycle or the two after. The tests that show them
  run only in B1's bench (`make cut-bad-input` and the parity sweep).
- The fault of A0, B0, B1 and B2 that C0 fixes: an extra set that lands in
  the fence's cycle is counted for the next layer (`make fence-bad-input` on
  B1's RTL, `make fence-release` on release 1.0's). Sign-off's bench runs
  the fence cases from offset -24 to -16 inside the packet run, since it
  takes twelve runs at most; the whole sweep of 116 cases runs in the
  four-state simulator alone (`make c0-fence-sweep`).
- The tile's utilization: 50.6% in A0 and B0 against the specification's
  52% and the outline's band of 51% to 53% (`make tile-targets`), with the
  outline frozen since A0. B2's spares bring it to 51.1%. It stands in
  `signoff/pending`.
- Cluster mutant 90 survives sign-off's mutants check. Proofs show that no
  input at the ports reaches the cycle where it differs.
- The LAYERS_DONE wrap runs alone (`make bench-wrap`), not in sign-off's
  bench: its 4.59 million cycles take 104 s in Verilator, and sign-off's
  twelve runs must stay under 40 s together (they take 26.5 s).
- Release 1.2. Its first attempt (release-1.2-try1) failed B0's top on the
  `levels` item, because the A0 stamp of the B0 ECO was never written and a
  later step rebuilt the B0 tile after its sign-off run; it was stopped
  during B1's ECO. The tops' release runs did not fit beside it: A0's was
  killed twice for memory. B2 and C0 have no release verdict, and their tops
  are open on the IR item alone, as every top is. `make signoff` with C0's
  steps has not been run whole.
- B1's cones synthesized onto the spare kinds are not carried by B2's
  spares: `make b2-spare-synth` fails with 39 spares short (14 muxes at the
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
main process and up to about 20 GB with its tools, so two of them beside a
tile's run filled the 47 GB machine (release 1.2's first attempt), and the
lanes never judge two tops at once. The tile lane took 2 h 21 min there, and
a top's sign-off run took 96 min beside it. The whole run writes about 30 GB,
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
