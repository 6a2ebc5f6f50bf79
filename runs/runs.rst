Runs
====

Each row is one layout or synthesis run that decided something. Slacks are
setup at the slow corner (SS, 0.63 V, 100 C) with 30 ps of uncertainty and 5%
derates. Before the clock tree every clock is ideal, so hold is not judged
yet. Figures of the top rest on tile views written from the placed, unrouted
tile, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - tile-6col-synth
     - b3ee7c9
     - tile
     - synthesis
     - 0 (estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - 4,973
     - 15,282
   * - tile-6col-place
     - b3ee7c9 (RTL), dba6ff1 (flow)
     - tile
     - detailed placement
     - +63.2
     - 0
     - not judged
     - 0 (trial global route)
     - not run
     - 50.2% util.
     - 17,911
   * - cluster-6col-place
     - 54e92e4
     - top
     - detailed placement
     - +11.5 (func)
     - 0
     - not judged
     - not run
     - not run
     - estimate
     - 17,275 own
   * - tile-8col-place
     - 839207f
     - tile
     - detailed placement
     - +56.0
     - 0
     - not judged
     - not run
     - not run
     - 7,273 (51% util.)
     - 22,937
   * - cluster-8col-place
     - 839207f
     - top
     - detailed placement
     - -110.0 (func)
     - -317.2
     - not judged
     - not run
     - not run
     - estimate
     - 18,421 own

Routed runs give sign-off's own figures, with extracted parasitics at every
corner: setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - cells
     - sign-off
   * - tile-route-1
     - 7dc6ce9
     - tile
     - GDS, whole sign-off
     - +49.7
     - +9.6
     - 0
     - 0
     - 3,491
     - 23,747
     - FAIL: structure, electrical, ir, gatesim
   * - tile-route-3
     - a5d7746
     - tile
     - GDS, whole sign-off
     - +22.1
     - +10.1
     - 0
     - 0
     - 3,610
     - 25,028
     - FAIL: gatesim (26 checks pass)
   * - tile-route-3b
     - 47b4685
     - tile
     - whole sign-off, same layout
     - +22.1
     - +10.1
     - 0
     - 0
     - 3,610
     - 25,028
     - SIGNOFF PASS (A0)
   * - tile-route-4
     - 02f7efb
     - tile
     - GDS, whole sign-off
     - +33.5
     - +10.6
     - 0
     - 0
     - 3,499
     - 23,501
     - SIGNOFF PASS (A0), early SRAM clocks
   * - cluster-route-1
     - f8f4dfd
     - top
     - GDS, partial sign-off
     - +0.0
     - +8.4 (flow)
     - not read
     - 0
     - 4,383
     - 32,014
     - FAIL: structure, crossings, equiv, rtl
   * - cluster-route-2
     - 4f9cf6c
     - top
     - GDS, whole sign-off
     - +0.9 (flat)
     - +10.6 (flat)
     - not read
     - 0
     - 4,573
     - 34,786
     - FAIL: gatesim, ir (27 checks pass)
   * - cluster-route-3
     - 5a09176
     - top
     - GDS, whole sign-off
     - 0.0 (sign-off)
     - +5.9 (sign-off)
     - 2 edges over the adjusted capacity, tracks free
     - 0
     - 4,459
     - 33,542
     - FAIL: ir (tool fault), drc (V6 spacing), equiv and rtl (configuration error); 25 pass
   * - cluster-route-4
     - cffa682
     - top
     - GDS, sign-off stopped
     - +3.9 (flat)
     - +7.8 (flat)
     - not read
     - 0
     - 4,609
     - 34,600
     - FAIL: electrical (slew 251 ps on a channel net)
   * - cluster-route-5
     - a55f42a
     - top
     - GDS, sign-off stopped
     - 0.0 (flat)
     - +8.0 (flat)
     - not read
     - 0
     - 4,581
     - 34,721
     - electrical passes; stopped for the DRC fix
   * - cluster-route-6
     - a6ab7e5
     - top
     - GDS, whole sign-off
     - 0.0 (sign-off)
     - +5.6 (sign-off)
     - not read
     - 0
     - 4,467
     - 33,268
     - SIGNOFF OPEN: 28 pass, ir open (tool fault)
   * - cluster-route-7
     - fb0a7b9
     - top
     - GDS, whole sign-off
     - 0.0 (flat)
     - +9.3 (flat)
     - not read
     - 0
     - 4,623
     - 35,294
     - FAIL: crossings (synchronizer stage at a segment's end); stopped there
   * - cluster-route-8
     - 03c4635
     - top
     - GDS, whole sign-off
     - +40.5 (sign-off)
     - +3.8 (sign-off)
     - not read
     - 0
     - 4,552
     - 34,386
     - SIGNOFF OPEN: 28 pass, ir open (tool fault)

The records beside this table give the cause and fix of each: "First
synthesis of the tile and the column count", "Tile through placement",
"Cluster top through placement", "Tile through routing and the first
whole sign-off", "Tile with early SRAM clocks", "Cluster top through routing
and its first whole sign-off", "B0 dry run on the A0 databases", "Hold
buffers at the top by path class", "IR drop of the top's grid", "B0 ECO", "Release 1.0", "B1 ECO of
the routed B0 top", "Release 1.1", "B2 spare cells at both levels",
"B1's cones on the spare kinds", "Release 1.2" and "C0 metal-only ECO of
the routed B2 top"; "Sign-off
excerpts" holds the verdict lines of the last whole run of each level. For the
top, setup and hold are those of sign-off where its run passed slack, and
otherwise of flat timing on the flow's parasitics; figures of the top rest on
the tile's timing views, written from the routed tile.

A0 closure and B0
-----------------

These runs rebuilt the top after the hold, grid and weight-packet changes.
Setup is sign-off's at SS and hold sign-off's worst over the corners, from
``signoff run ... --only slack,electrical`` unless the row says otherwise.
Hold buffers are the share of the top's standard-cell area (``make
cluster-targets``), and the B0 columns come from the ECO's summary on that
layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - cells
     - hold buffers
     - B0 touched, hold buffers
     - result
   * - cluster-route-9
     - after 1574fe4
     - scan re-chained along the clock tree, one hold repair after global
       routing on missed ends only (record "Hold buffers at the top by path
       class")
     - +4.2
     - +4.2
     - 32,092
     - 672 (1.22%)
     - dry run: 311 added, 1.63%
     - slack and electrical pass
   * - ir-grid-1
     - 2f1f8fe
     - M7 straps at each tile's centre line (record "IR drop of the top's
       grid")
     - +34.1
     - +9.3
     - not read
     - not read
     - not run
     - routing, electrical, slack pass; ir 2.60% and 2.59%
   * - cluster-route-10
     - 0d5648b
     - weight-packet RTL (STATUS[5] WGT_LENGTH), old grid
     - +23.8
     - -8.1 (shift, TT)
     - 31,316
     - 247 (0.47%)
     - not run
     - slack fails: APB read data into ``apb_prdata`` in shift mode
   * - cluster-route-12
     - fa88794
     - ir-grid-1's grid, 40 ps of hold uncertainty between the clocks in
       the hold repair
     - +21.6
     - +7.8
     - 31,473
     - 561 (1.10%)
     - 1,508 (4.79%), 2.90%, with the plain hold repair
     - slack and electrical pass; B0 too close to its 5%
   * - cluster-route-13
     - fa88794 with a 20 ps hold margin
     - hold repair margin 20 ps instead of 12
     - not run
     - not run
     - 34,619
     - 3,707 (6.08%)
     - 1,380 (3.99%), 7.20%
     - dropped: A0 hold buffers six times those of route-12 for no gain in B0
   * - cluster-route-14
     - e3d6d00
     - route-12 rebuilt; B0's hold repair on missed ends only
     - +21.6
     - +7.8
     - 31,473
     - 561 (1.10%), the same counts and slacks as route-12
     - 3 (0.01%), 1.10%; tile 185 (0.79%), 1.06%
     - slack and electrical pass
   * - release-1.0
     - e3d6d00
     - clean clone, ``make signoff`` (record "Release 1.0")
     - +21.6 (A0 and B0)
     - +7.8 (A0), +2.8 (B0, 10 ps uncertainty)
     - 31,473
     - 561 (1.10%)
     - 3 (0.01%), 1.10%; tile 185 (0.79%), 1.06%
     - A0 and B0: tile SIGNOFF PASS, top SIGNOFF OPEN (ir); with
       ``--release``: tile SIGNOFF PASS, top SIGNOFF FAIL (ir)
   * - release-1.1
     - 08f0dd4
     - clean clone, one ``make signoff`` of A0, B0 and B1 (record "Release
       1.1")
     - +21.6 (A0 and B0)
     - +7.8 (A0), +2.8 (B0)
     - 31,473
     - 561 (1.10%)
     - 3 (0.01%), 1.10%; tile 185 (0.79%), 1.06%
     - every figure as release-1.0; A0 and B0: tile SIGNOFF PASS, top
       SIGNOFF OPEN (ir); with ``--release``: tile SIGNOFF PASS, top
       SIGNOFF FAIL (ir)
   * - release-1.2-try1
     - d0bc60e
     - clean clone, one ``make signoff`` of A0 to B2 in three lanes (record
       "Release 1.2"), stopped at 08:33
     - +21.6 (A0 and B0)
     - +7.8 (A0), +2.8 (B0)
     - 31,473
     - 561 (1.10%)
     - 3 (0.01%)
     - every figure as release-1.1; A0 tile SIGNOFF PASS, A0 top SIGNOFF
       OPEN (ir), B0 tile SIGNOFF PASS; B0 top SIGNOFF FAIL on ``levels``,
       since the A0 stamp was never written and ``cluster-b0`` rebuilt the
       B0 tile after its sign-off run; tiles' ``--release``: SIGNOFF PASS
   * - b0-stamp-check
     - ce2d7c8
     - the same build with the stamp fixed: B0 rebuilt once, then B1 and B2
       built, then B0 judged again on twelve threads
     -
     -
     -
     -
     -
     - B0's GDS files unchanged by the later builds; B0 tile SIGNOFF PASS,
       30 checks with ``record`` compared; ``levels`` passes for B0's and
       B1's tops (``--only levels``); B0 top SIGNOFF FAIL on ``record`` alone
       (against the 11.6 mW that the attempt had recorded in the clone), ir
       open at 2.598%, setup +21.6 ps, hold +2.8 ps

Cluster-route-11 (the 40 ps crossing uncertainty on the old grid) was built
and then left unmeasured, because the new grid came in before its checks ran.

The first ``make signoff`` in one invocation ran on a clean clone of 1574fe4
(build folder emptied first, eight threads). The tile's part passed: SIGNOFF
PASS with 28 checks, and its targets, clock-pin slew, scan flush, reset-X,
route timing and B0 dry run. The top's sign-off run was killed by the kernel
about 10 minutes in, while other layout and sign-off jobs held about 25 GB of
the machine's 47 GB. ``cluster-ir`` failed with it, for want of the power file
that run writes, and ``cluster-b0-dry`` failed on its two moved clock nets.
The top's other own checks passed on that build. Since then a release run
starts only on an otherwise idle machine.

B1
--

B1's ECO runs on a copy of the routed B0 top of the build that holds them,
and its sign-off run judges the result. The B0 tile's sign-off was run again
on the same build first, since the top's ``levels`` check reads it (SIGNOFF
PASS, 30 checks). Setup and hold are the ECO session's at SS and FF with B0's
10 ps of hold uncertainty. Touched cells are counted against B0's logic cells.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - touched
     - hold buffers
     - verdict
   * - b1-eco-6
     - 04f3312
     - counts cleared at each header, parity flags kept in the registers,
       supply rules set before the repair
     - +9.7
     - +4.7
     - 564 (1.79%)
     - 1.09%
     - every item of the ECO's summary passes; B0's checks on B1's files
       pass
   * - b1-signoff-1
     - 04f3312
     - ``make signoff-cluster-b1`` on b1-eco-6, sign-off's figures
     - +19.4
     - +3.2
     -
     -
     - SIGNOFF FAIL: 29 pass, ir (its pending row came during the run),
       record (no row for B1 yet)
   * - b1-signoff-2
     - 04f3312
     - the same with ``--record``
     - +19.4
     - +3.2
     -
     -
     - SIGNOFF OPEN: 29 pass, ir open on its 'tool:' row
   * - b1-release-1
     - 04f3312
     - ``signoff run signoff/mxu_cluster_b1.toml --release`` on the same build
     - +19.4
     - +3.2
     -
     -
     - SIGNOFF FAIL: 30 pass, ir fails (a release counts no pending row);
       record 37 of 37
   * - release-1.1
     - 08f0dd4
     - B1's part of release 1.1's one ``make signoff``, then ``--release``
     - +19.4
     - +3.2
     - 564 (1.79%)
     - 1.09%
     - SIGNOFF OPEN: 29 pass, ir open; with ``--release``: SIGNOFF FAIL: 30 pass, ir fails


B2
--

B2's ECO runs on copies of the routed B0 tile and B1 top of the release-1.1
build, and its sign-off runs judge the result (record "B2 spare cells at both
levels"). Setup and hold are the ECO session's at SS and FF with B0's 10 ps of
hold uncertainty. Touched cells are counted against the logic cells of the
revision before.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - touched
     - hold buffers
     - verdict
   * - b2-eco-1
     - before 9255d50
     - tile: first groups, B0's repair margins, clock nets held
     - +28.7
     - +5.6
     - 564 (2.39%)
     - 1.04%
     - fail: 12 nets repaired, one short under a clock wire
   * - b2-eco-2
     - 9255d50
     - both levels: no repair margin, x1 RVT spares, 24 and 64 groups
     - tile +28.7, top +9.6
     - +5.6, +4.7
     - 552 (2.34%), 1,472 (4.65%)
     - 1.04%, 1.06%
     - pass; 17 signal nets of the tile moved, found after the review
   * - b2-signoff-2
     - 9255d50 with cfeddb8's ``frozen.except``
     - ``make signoff-tile-b2`` on b2-eco-2 with the spare flops under
       ``frozen.except``
     - 
     - 
     - 
     - 
     - SIGNOFF PASS, 29 checks
   * - b2-eco-3
     - cfeddb8 without the pin rule, 60 full groups
     - after the review: LVT x2 spares, cover groups, every net held
     - tile +28.7
     - +5.7
     - 552, 1,490 (4.71%)
     - 
     - tile pass; top route stopped on five pins with no access point
   * - b2-eco-4
     - cfeddb8
     - spares cleared of shut-in pins; 62 full and 10 cover groups at the top
     - tile +28.7, top +9.7
     - +5.7, +4.7
     - 552 (2.34%), 1,536 (4.85%)
     - 1.04%, 1.05%
     - pass; own checks and carry pass
   * - b2-signoff-3
     - cfeddb8
     - ``make signoff-tile-b2`` on b2-eco-4, sign-off's figures
     - +33.8
     - +5.7
     -
     -
     - SIGNOFF PASS, 29 checks
   * - b2-signoff-5
     - 054d231
     - ``make signoff-cluster-b2`` on b2-eco-4, with ``--record``
     - +19.4
     - +3.2
     -
     -
     - SIGNOFF FAIL: 29 pass, ir (its pending row came during the run)
   * - b2-signoff-6
     - 054d231
     - the tile again, with ``--record``, into a folder of its own
     - +33.8
     - +5.7
     -
     -
     - SIGNOFF PASS, 29 checks
   * - b2-signoff-7
     - 26dbe0a
     - the top again, with its pending row in place
     - +19.4
     - +3.2
     -
     -
     - SIGNOFF OPEN: 29 pass, ir open on its 'tool:' row
   * - release-1.2-try1
     - d0bc60e
     - B2's tile in release 1.2's first attempt, built from the B0 tile of
       that build; the attempt stopped before B2's top
     - +33.8
     - +5.7
     - 552 (2.34%)
     - 1.04%
     - SIGNOFF PASS, 29 checks; own checks pass with b2-eco-4's figures;
       with ``--release``: SIGNOFF PASS, 30 checks

C0
--

C0's ECO runs on a copy of the routed B2 top of run c0-build, whose
A0, B0, B1 and B2 layouts repeat release 1.1's and b2-eco-4's figures. The
tiles' runs judge A0's, B0's and B2's tiles again with the tile's sign-off
bench of twelve runs, which now holds the packet run and the collision
sweeps. Setup and hold of the ECO runs are the ECO session's at SS and FF with B0's
constraints, and those of the sign-off runs are sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - touched
     - verdict
   * - c0-build
     - 1111a7b to 6f98d16
     - A0 to B2 of both levels from an empty build folder, in two lanes,
       18:23 to 18:39, then B2 built again after the spare check changed
     - tile +28.7, top +9.7 (ECO sessions of B0 and B2)
     - +5.6, +4.7
     - as release 1.1 and b2-eco-4
     - every summary passes with release 1.1's and b2-eco-4's figures
   * - c0-eco-1
     - before d951bd0
     - the AND3's fence input on the fence register's own QN
     - +9.7
     - +4.7
     - 2 rewired
     - fail: 125.6 ps at the AND3's inputs against 100 ps
   * - c0-eco-2
     - d951bd0
     - the buffered copy of the QN nearest the landing register
     - +9.7
     - +4.7
     - 2 rewired, 4 nets routed again
     - pass
   * - c0-eco-3
     - c1f23b9
     - the same, on B2 built again after the spare check changed
     - +9.7
     - +4.7
     - 2 rewired, 4 nets routed again
     - pass; own checks pass
   * - c0-tiles
     - 6f98d16 to c1f23b9
     - ``make signoff-tile``, ``signoff-tile-b0``, ``signoff-tile-b2`` with
       the twelve-run tile bench, on c0-build
     - +33.5, +33.8, +33.8
     - +10.6, +5.6, +5.7
     -
     - SIGNOFF PASS, 29, 30 and 30 checks
   * - c0-signoff-1
     - c1f23b9
     - ``make signoff-cluster-c0`` on c0-eco-3
     - +19.4
     - +3.2
     - 2 rewired
     - SIGNOFF FAIL: 29 pass, ir (its pending row came during the run) and
       record (no row in ``runs/signoff.csv`` yet)
   * - c0-ir-1
     - c1f23b9's sources, 083aa1b's pending row
     - ``--only power,ir`` on c0-eco-3, with C0's pending row in place
     -
     -
     -
     - SIGNOFF PARTIAL: power passes (705.78 mW), ir open on its 'tool:' row
   * - c0-signoff-2
     - c1f23b9's sources, 083aa1b's pending row
     - ``make signoff-cluster-c0`` on c0-eco-3 with ``--record`` and the row
       in place
     - +19.4
     - +3.2
     - 2 rewired
     - SIGNOFF OPEN: 29 pass, ir open on its 'tool:' row; 35 figures
       written to ``runs/signoff.csv`` (1 h 48 min, 17.5 GB at most)


Tops on the current testbench
-----------------------------

These runs judge the surviving build of c0-build again, on the sources of
2fda146 to ff0b0e8. For the A0 and B1 tops these differ from c1f23b9 in
documents, run records and the text of ``signoff/pending`` alone. The tops of A0 and B1 had last been judged whole
in release-1.1, on the testbench of 08f0dd4.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - touched
     - result
   * - ir-retry-2
     - 2fda146
     - ``--only ir -j 4`` on the A0 and C0 tops, side by side (record "IR
       drop of the top's grid")
     -
     -
     -
     - SIGNOFF PARTIAL: ir open on its 'tool:' row, 2.5981% and 2.5977% (A0),
       2.5984% and 2.598% (C0), as before
   * - top-recheck-a0
     - 9dc9e65
     - ``make signoff-cluster SIGNOFF_JOBS=7`` on c0-build's A0 top
     - +21.6
     - +7.8
     -
     - SIGNOFF OPEN: 29 pass, ir open on its 'tool:' row; ``record`` compares
       37 of 37 figures equal to release-1.1's (2 h 10 min)
   * - top-recheck-b1-1
     - 9dc9e65
     - ``make signoff-cluster-b1 SIGNOFF_JOBS=7``, beside top-recheck-a0
     -
     -
     -
     - killed by the kernel for memory 30 minutes in, with both tops in their
       first checks
   * - top-recheck-b1-2
     - ff0b0e8
     - the same, started once top-recheck-a0 had reached its DRC
     - +19.4
     - +3.2
     -
     - SIGNOFF OPEN: 30 pass, ir open on its 'tool:' row; ``record`` compares
       37 of 37 figures equal to release-1.1's (2 h 14 min, 35 GB in use on
       the machine at most, with both runs)

The B0 top was not judged again, because its run would not have ended within
the session with one top at a time.


C0's steps from an empty build folder
-------------------------------------

``make signoff`` from a clean checkout failed ``size``, ``equiv`` and
``gatesim`` of ``mxu_cluster_c0``, because no step built C0's synthesized
netlist (``files.synth: there is no file build/c0/synth/mxu_cluster.v``).
C0's layout starts from B2's routed top and never reads that netlist, and its
rule, ``make c0-synth``, was named by no step. Since commit 52b33e6 the step
``cluster-c0`` builds it too.

These runs took the steps of ``make signoff`` that C0's top needs, in the
order of its lanes, from an empty build folder with ``NUM_CORES=8``: the
builds of A0, B0 and B2 at both levels and of B1 and C0 at the top,
``c0-bench``, ``c0-fence-sweep``, ``signoff-tile-b2``, then
``signoff-cluster-c0`` with ``SIGNOFF_JOBS=12`` and C0's own checks. The
A0, B0 and B1 sign-off runs and the other own checks were left out. A
partial run ``signoff run signoff/mxu_cluster_c0.toml --only
size,equiv,gatesim`` judged C0's netlist first, as soon as it was built.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup (ps)
     - hold (ps)
     - result
   * - c0-lane-0
     - 52b33e6
     - the steps in a clone under ``/var/cache``, with no lock folder beside
       it
     -
     -
     - stopped at 02:21, once B2's tile had passed with ``lock`` not
       applicable there, and run again in the checkout. Its C0 partial run
       passed ``size``, ``equiv`` and ``gatesim``
   * - c0-lane-1
     - 52b33e6
     - the steps in the checkout, 02:21 to 03:40
     - tile +33.8, top +19.4
     - +5.7, +3.2
     - every step passed. Builds of A0 to C0 in 8 min. C0's netlist 19,177
       cells, as before. C0 partial run: ``size``, ``equiv`` and ``gatesim``
       pass. B2 tile: SIGNOFF PASS, 30 checks (27 min). C0 top: SIGNOFF OPEN,
       30 pass, ir open on its 'tool:' row at 2.5984% and 2.598%, ``record``
       passing 37 of 37 items against ``runs/signoff.csv`` (47 min, 12
       threads, alone on the machine). Own checks as in c0-eco-3 (IR 0.875% and 1.473%, flat
       timing, clock slew, spares, ECO check, scan flush, reset)

The whole ``make signoff`` was not run, since its five top sign-off runs go
one at a time and would not end within the session.
