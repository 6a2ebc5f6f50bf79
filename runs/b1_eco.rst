B1 ECO of the routed B0 top (runs b1-eco-1 to b1-eco-6)
========================================================

Revision B1 fixes two faults of A0 and B0 in the top: the weight router's
landed-word counts now restart at each header (design review, A2), and the
register block keeps the parity flags and takes CLEAR in its own cycle (A4).
The tile stays as B0 has it. ``make cluster-b1`` synthesizes the patched
sources, traces the D input of every register that ``eco/b1/registers.txt``
names back to register outputs, ports, tile pins and nets that synthesis named
after the RTL and that B0 still holds, and writes those input cones as data
(``flow/eco/b1_cones.py``). ``flow/eco/b1_patch.tcl`` builds the cones in a copy
of the routed B0 top, moves each register's D pin onto its new cone and
removes the old cone's cells that then drive nothing. B0's own sessions
follow, with revision B1 on B0: repair, route with every clock net held,
extraction and the summary's checks.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - cone cells added, old cells removed
     - touched
     - setup at SS, hold at FF (ps)
     - result
   * - b1-eco-1
     - 49 (counts, ``drain_done``)
     - 245, 157
     - 481 (1.53%)
     - +11.6, +5.4
     - fail: 6 pins up to 117.5 ps
   * - b1-eco-2
     - 49
     - 245, 157
     - 508 (1.61%)
     - +11.6, +4.9
     - pass
   * - b1-eco-3
     - 40 (counts)
     - 178, 116
     - 327 (1.04%)
     - +11.6, +4.8
     - pass, after a stop in legalization
   * - b1-eco-4
     - 105 (counts, parity)
     - 322, 556
     - 1,205 (3.83%)
     - +0.0, +4.7
     - pass, but the parity chains rebuilt
   * - b1-eco-5
     - 105
     - 322, 186
     - 564 (1.79%)
     - +9.7, +4.7
     - pass, new cells off the supply nets
   * - b1-eco-6
     - 105
     - 322, 186
     - 564 (1.79%)
     - +9.7, +4.7
     - pass

b1-eco-1 and -2 held the first form of the patch, which also moved
``drain_done`` to the drain arbiter's take. That part was dropped once the
interlock was shown to hold on release 1.0 (record "Verification status",
Drain interlock). In b1-eco-1 the repair aimed 10% under the transition limit,
as B0's does. The new nets had no extraction until the route, and six pins on
the reset branch that the cones build again came out at up to 117.5 ps. B1
keeps 25% of the limit in hand (``B1_SLEW_MARGIN``), which added 24 buffers
and left no pin over the limit.

The first try of b1-eco-3 stopped in legalization. The repair had shifted
seven unchanged cells and the ECO put them back, but two of them kept the
orientation of the row they had been shifted to. The repair session now puts
a shifted cell back in its own orientation too. B0 rebuilt with that script
gave the same DEFs, netlists and views, byte for byte.

b1-eco-4 added the 65 registers of the parity fix. Their cones read the tiles'
``ctl_parity_error`` pins, and tapped there they left the buffer chains that
carry those signals across the strip dead: 556 cells were removed and 324
buffers put back by the repair, and setup fell to 0.0 ps. The patch now taps a
port's or tile pin's signal on the net of its buffer chain nearest the
registers that read it, which keeps the chains (b1-eco-5).

The first sign-off of b1-eco-5 passed every check it reached, equivalence and
LVS included, but its IR check stopped: the 322 cone cells were on no supply
net. The B0 top's database was read back from its DEF, which keeps no global
connection rules, so the repair's ``global_connect`` did nothing for them.
LVS passed because the rails abut in the GDS. The patch now sets the top's
supply rules, and the ECO's own check (``make cluster-b1-eco-check``) gained
an item that every logic cell is on each supply net. It fails on
b1-eco-1's DEF (245 cells off VDD and VSS) and on a B0 tile DEF without VDD's
connection to all (``make b0-checks-bad-input``). b1-eco-6 gives the same
cells and timing as b1-eco-5, with every cell connected.

Result of b1-eco-6
------------------

From ``build/b1/cluster/summary.txt`` and the B0 checks run on B1's files:

.. code-block:: text

   Instances touched (logic cells of B0: 31475)
     Removed 186, touched in all 564, 1.79% of the instances against 5%: pass
     Added cells by name: eco_b 322 load_slew 45
   Hold buffers 1.09% of 4333.7 um2 of cell area against 8%: pass
   SLVT 3204 of 31656 cells, 10.12% against 32%: pass
   func, setup worst slack at SS                  11.6        9.7
   func, hold worst slack at FF                    4.7        4.7
   Nets routed again 646, routing violations 0
   Clock nets whose wiring was compared shape by shape with B0 301, changed 0: pass

   PASS touched_share: 1.79% (564 of 31475 A0 logic cells: added 367, removed 186, resized 6, vt swapped 5, moved 0 ...)
   PASS block_placement: 8 macros in A0, 0 moved, turned, swapped, added or removed
   PASS supply_pins: 2 supply nets (VDD, VSS), 31656 logic cells
   PASS clock_wiring: 301 clock nets of A0 with 40726 wire segments, all unchanged

The B0 check script names its two inputs A0 and B0; here they are B0 and B1.

.. list-table::
   :header-rows: 1

   * - item (limit)
     - B0 top
     - B1 top
   * - instances touched against the revision before (5%)
     - 3 (0.01%)
     - 564 (1.79%)
   * - hold-buffer area (8%)
     - 1.10%
     - 1.09%
   * - SLVT cells (32%)
     - 10.1%
     - 10.1%
   * - setup WNS at SS, func (ps, the ECO's session)
     - +11.6
     - +9.7
   * - hold WNS at FF, func and shift (ps, 10 ps uncertainty)
     - +4.7
     - +4.7
   * - data and clock pins over 100 ps
     - 0
     - 0
   * - clock nets with changed wiring
     - 0 of 301
     - 0 of 301

Sign-off
--------

The B0 tile's sign-off ran again on this build first, because the top's
``levels`` check reads it (SIGNOFF PASS, 30 checks). The first whole sign-off
of the B1 top on b1-eco-6 (run b1-signoff-1, ``make signoff-cluster-b1``,
commit 04f3312) passed 29 checks:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5984 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055)
           fail drop/VSS: 2.598 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817)
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mxu_cluster_b1: run once with --record, and commit it
   SIGNOFF FAIL mxu_cluster_b1 (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults

Setup is +19.4 ps at SS, on A0's path into ``u_registers.staging_sets_m1``,
and hold +3.2 ps with 10 ps of uncertainty. Equivalence proved all 5,222
registers' next states, 102 outputs and 880 tile inputs equal to the patched
top's synthesis, and the RTL check proved 5,094 registers and ran 64 random
runs of 20,000 cycles for the rest without a difference. Coverage is 99.78% of
lines and 98.96% of branches, and the mutants check caught 93.3% of all and
80.0% of control mutants, with the survivors of A0 (5, 13, 90, 107, 109 and
110). The IR item fails as A0's and B0's do, which its 'tool:' row of the
pending list covers once the run reads it (the row was added while the run
went on), and ``make cluster-b1-ir`` stands in at 0.88% on VDD and 1.47% on
VSS. The record item needs B1's first figures in ``runs/signoff.csv``, so the
run was repeated with ``--record`` (b1-signoff-2), with the same figures:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2820 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster_b1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

B1's release run on the same build (run b1-release-1, ``signoff run
signoff/mxu_cluster_b1.toml --release``) counts no pending row, so it fails on
the IR item alone, as A0's and B0's do. Its record item compared all 37
figures with b1-signoff-2's rows and passed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 2598 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL mxu_cluster_b1 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

This run is not release 1.1, which rebuilt every revision from a clean
checkout in one ``make signoff`` and gave B1 the same figures and verdicts
(record "Release 1.1").

The picture (``make b1-picture``) draws only the 367 cells that b1-eco-6
added and the wiring of their nets over the tiles. The cones sit in the
strip's middle, by the registers and the router's counts, and the long wires
are the cones' taps on register outputs and on the end of buffer chains. The
rest of the top is as B0 has it and is left out.

.. image:: pictures/cluster_b1_cells.png
