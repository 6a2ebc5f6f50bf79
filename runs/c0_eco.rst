C0 metal-only ECO of the routed B2 top (runs c0-eco-1 to c0-eco-3)
===================================================================

Revision C0 fixes the landing of an extra set in the fence's own cycle, which
A0, B0, B1 and B2 carry (specification, Revision C0; record "Verification
status", Extra sets that land in the fence's cycle). The fix changes one
register's next state in the weight router, from ``all_landed & !overrun`` to
``all_landed & !overrun_next``, which is the old next state AND NOT
``fence_open``. C0 wires one spare AND3 of the routed B2 top into that
register's D input and adds, removes, resizes and moves no cell.

``flow/eco/c0_eco.tcl`` replaces B0's repair session: it records the B2
database, runs ``flow/eco/c0_rewire.tcl`` inside an incremental global route,
refuses any change of a cell or of a clock net's pins, and marks the nets
whose pins changed for routing. B0's route session then routes those nets with
every other net held as special wiring, and B0's finish session extracts,
times and checks the result against B2. All three runs were on the build of
run c0-build, whose A0, B0, B1 and B2 layouts repeat release 1.1's and
b2-eco-4's figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - c0-eco-1
     - AND3 input on the fence register's own QN (``_04768_``)
     - fail: the session read 125.6 ps at the AND3's two inputs and 125.0 ps
       at the QN's other loads, against 100 ps, since the register's SDFHx1
       then drives 52 um of new wire
   * - c0-eco-2
     - the tap follows the QN through buffers and takes the buffered copy
       whose driver is nearest the landing register (``net714``, from
       ``rebuffer714``, a BUFx5 beside the fence register)
     - pass: every item of the summary
   * - c0-eco-3
     - the same, on B2 built again after the spare check changed (its plan's
       script is an input of B2)
     - pass, with c0-eco-2's figures

The patch as ``rewire.txt`` gives it (c0-eco-3)::

    register whose next state changes        u_weight_router.set_landed$_SDFF_PP0_ at (322.974, 113.670)
    register of fence_open                   u_sequencer.fence_delay\[16\]$_SDFF_PP0_ at (303.588, 146.070), its QN on _04768_, tapped on net714 52.218 um from the register
    spare used                               spare_g20_and3_1 (AND3x2_ASAP7_75t_L) at (323.730, 115.560), 2.646 um from the register
    spare pins                               A on _20046_, B and C on net714, Y on c0_set_landed_next

.. image:: pictures/cluster_c0_nets.png
   :width: 300

The picture (``make c0-picture``) shows the four nets that C0 routed again,
with their cells: ``net714`` from the buffer beside the fence register down to
the AND3, the AND3's output into the landing register, the old next state
``_20046_`` now into the AND3, and the tie net that its three inputs left.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - B2 (b2-eco-4)
     - C0 (c0-eco-3)
   * - cells added, removed, resized, moved
     - 1,536 added (spares and ties)
     - none; fill and decap unchanged (``cluster-c0-eco-check``)
   * - instances rewired, spares used
     -
     - 2 (the AND3 and the register's D pin), 1 of 1,402 spares
   * - nets routed again
     - the tie nets
     - 4 of 32,810; every other net's wiring unchanged
   * - routing violations
     - 0
     - 0
   * - setup at SS, ECO session and flat timing
     - +9.7 ps
     - +9.7 ps
   * - hold at FF with B0's 10 ps, ECO session and flat timing
     - +4.7 ps
     - +4.7 ps
   * - data and clock pins over 100 ps
     - 0
     - 0; clock pins at most 70.2 ps (``cluster-c0-clock-slew``)
   * - clock nets compared shape by shape
     - 301, unchanged
     - 301, unchanged
   * - hold buffers, SLVT
     - 1.05%, 9.7%
     - 1.05%, 9.7%

The worst setup and hold paths are B2's own, so the rewired path has slack
beyond them at both corners. On C0's netlist the scan flush (4 chains, 40,214
flops, B2's 96 spare flops off the chains) and the four-state reset check
pass, and the top's own IR check reads 0.875% on VDD and 1.473% on VSS, as
on B2. The spare check passes with the used AND3 listed,
and its reach figures leave it out: every kind is still within 50 um of
every logic cell outside the keep-outs, and group g20 keeps its other AND3.

Checks of the checks
--------------------

- ``make c0-eco-check-bad-input``: B2 against B1 under ``--metal-only``
  fails, with ``FAIL frozen_placement: 31656 logic cells of the start:
  added 1536``.
- ``make cluster-c0-spares-bad-input``: without the list of used spares the
  AND3 fails the tie rule, ``spare_g20_and3_1/A is not on a spare tie net``.
- ``make fence-bad-input``: the fence run fails on B1's RTL (record
  "Verification status").

Sign-off
--------

``make signoff-cluster-c0`` on c0-eco-3 (run c0-signoff-1, on the sources
of commit c1f23b9, 2 h 14 min at nine threads beside B0's tile run, 16.6 GB
at most) passed 29 checks and failed two:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 456 s
   FAIL  ir           0 of 2 items passed, 3195 s
   PASS  mutants      2 of 2 items passed, 5380 s
   PASS  drc          3 of 3 items passed, 8040 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_cluster_c0: run once with --record, and commit it
   SIGNOFF FAIL mxu_cluster_c0 (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults

- ``frozen`` found no change of the base layers, ports, pins, pin order,
  outline or clock tree against B2's DEF, and ``equiv`` proved all 5,222
  registers' next states and all 102 outputs equal to the synthesis of
  C0's patched RTL. ``levels`` read B2's tile report of this build (PASS).
- Setup +19.4 ps and hold +3.2 ps, both B2's own paths; 705.78 mW; the
  bench's twelve runs pass, with lines 99.78% and branches 98.96% covered,
  and 93.3% of all and 80.0% of control mutants caught.
- ``ir`` read 2.5984% on VDD and 2.598% on VSS, the fault of the 'tool:'
  row that every top carries. C0's row was added to ``signoff/pending``
  after the run had started, so the run counted it as a failure.
- ``record`` has nothing to compare with until a run with ``--record``
  writes C0's rows into ``runs/signoff.csv``.

With the row in place, ``signoff run signoff/mxu_cluster_c0.toml --only
power,ir`` into a folder of its own (run c0-ir-1, on the same layout) ended:

.. code-block:: text

   PASS  power        4 of 4 items passed, 889 s
   OPEN  ir           0 of 2 items passed, 2710 s
   SIGNOFF PARTIAL mxu_cluster_c0 (not signed off): 1 passed; open: ir; not run: ...

A whole run with ``--record`` and the row in place (c0-signoff-2, 1 h 48 min
at nine threads, 17.5 GB at most) ended::

   OPEN  ir           0 of 2 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 6489 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster_c0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Not done
--------

- The rewired path's own slack was not reported; only the worst paths of
  both corners, which are B2's, were read.
- No scan capture was run with the rewired register, as for every revision.
