Release 1.1
===========

Release 1.1 holds revisions A0 and B0 of both levels, as release 1.0 does,
and revision B1 of the top. It was built and judged by one ``make signoff``
on a clean clone of commit 08f0dd4, with its ``build/`` linked to an empty
folder under ``/var/cache`` and eight threads::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

The disk had 92 GB free when it started, after the build folders of release
1.0 and of earlier experiments had been deleted. The one invocation ran every
step of A0, B0 and B1 in 4 h 25 min (16:38 to 21:04), with a peak of 16.7 GB
in one process, and ended with ``signoff: every revision of every level and
every own check passed``.

``--record`` wrote each run's figures into the clone's ``runs/signoff.csv``.
For A0 and B0 it wrote back exactly the figures that release 1.0 had
recorded, and for B1 those of b1-signoff-2, so the file is unchanged in
this commit. The layouts are those of
release 1.0 and b1-eco-6, with the same cell counts, hold buffers, touched
instances and slacks.

The release runs came after each configuration's recording run, as
``signoff run signoff/NAME.toml --release -j N --out
build/signoff/release_NAME`` in the same clone. To fit the session, the
tiles' (four threads) and A0's top (six) ran beside the later steps of
``make signoff``, so up to three sign-off runs shared the machine's 15 cores
at times (a load of about 18 for the half hour after 18:45). B0's top started
at 19:58 beside B1's sign-off run, and the kernel killed it for memory six
minutes in, when its main process held 13.6 GB (``Out of memory: Killed
process``). B1's and then B0's top ran after ``make signoff`` had ended, one
at a time with twelve threads. Every run's ``record`` item compared its
figures with the record that ``make signoff`` had just written, and passed
(35 of 35 items for a tile, 37 of 37 for a top).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - A0 tile, ``signoff/mxu_tile.toml``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (39 min)
   * - A0 top, ``signoff/mxu_cluster.toml``
     - SIGNOFF OPEN: 28 checks pass, ir open on its 'tool:' row
     - SIGNOFF FAIL: 29 checks pass, ir fails (91 min)
   * - B0 tile, ``signoff/mxu_tile_b0.toml``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (48 min)
   * - B0 top, ``signoff/mxu_cluster_b0.toml``
     - SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row
     - SIGNOFF FAIL: 30 checks pass, ir fails (42 min; a first try was
       killed for memory after 6 min)
   * - B1 top, ``signoff/mxu_cluster_b1.toml``
     - SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row
     - SIGNOFF FAIL: 30 checks pass, ir fails (44 min)

B1's tile is B0's, so B1 has no tile configuration of its own. A release run
counts no pending row, so each top's release run fails on its IR item. Its
figures are those of the recording run: 2.598% on VDD and VSS against 1.6%
in every revision. Our own check, which spreads each tile's current over the
top's vias onto the tile's pins, reads 0.875% and 1.473% (``make
cluster-ir``, ``cluster-b0-ir`` and ``cluster-b1-ir``). The fault is
described under 'tool:' in ``signoff/pending`` and in the record "IR drop of
the top's grid", where a retry with sign-off 1.6d is also recorded.

Sign-off figures
----------------

Setup is the worst slack at SS and hold the worst at any corner, with 5 ps
of hold uncertainty for A0 and 10 ps for B0 and B1.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 tile
     - A0 top
     - B0 tile
     - B0 top
     - B1 top
   * - setup (ps)
     - +33.5
     - +21.6
     - +33.8
     - +21.6
     - +19.4
   * - hold (ps)
     - +10.6
     - +7.8
     - +5.6
     - +2.8
     - +3.2
   * - cells after routing
     - 23,501
     - 31,473
     - 23,639
     - 31,475
     - 31,656
   * - static IR drop
     - 0.29%
     - 2.598% (open)
     - 0.29%
     - 2.598% (open)
     - 2.598% (open)
   * - lines and branches covered
     - 100%, 96.9%
     - 99.78%, 98.95%
     - 100%, 96.9%
     - 99.78%, 98.95%
     - 99.78%, 98.96%
   * - mutants caught, all and control
     - 100%, 100% (93.3% without the tile testbench)
     - 93.3%, 80.0%
     - 93.3%, 100%
     - 93.3%, 80.0%
     - 93.3%, 80.0%

The tile's figure for all mutants is 100% only where the tile testbench
counts. A release run and B0's runs leave it out, and without it tile
mutants 15 and 27 survive (record "Verification status",
Known weaknesses). The top's survivors are 5, 13, 90, 107, 109 and 110, as
in release 1.0.

Own checks
----------

Every own check of ``make signoff`` passed, with the figures of release 1.0
for A0 and B0 and those of b1-eco-6 for B1:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
     - B1
   * - targets
     - tile: utilization 50.6%, SLVT 5.6%, hold buffers 1.06%; top: 55.1%,
       10.1%, 1.10% (561)
     - tile 1.06%, top 1.10% (562)
     - top 55.1%, 10.1%, 1.09% (562)
   * - clock-pin slew, SS and FF, both modes
     - tile 51.3 and 45.2 ps, top 69.6 and 57.9 ps
     - tile 51.6 and 45.5 ps, top 69.6 and 57.9 ps
     - top 70.2 and 58.1 ps
   * - scan flush, reset from all-X
     - tile 8 chains of 4,375 flops, top 4 of 40,214; 10 and 5 control
       outputs defined
     - the same
     - the same at the top
   * - flat timing across both levels
     - setup +11.6 ps at SS, hold +6.5 ps at FF
     - setup +11.6 ps, hold +4.7 ps
     - setup +9.7 ps, hold +4.7 ps
   * - top IR drop, own check
     - 0.875% on VDD, 1.473% on VSS
     - the same
     - the same
   * - ECO against the revision before
     -
     - tile 185 touched (0.79%), top 3 (0.01%); macros in place; 191 and
       301 clock nets unchanged
     - top 564 touched (1.79%), 186 of them removed; hold buffers 1.09%;
       setup +9.7 ps, hold +4.7 ps in the ECO's session; 301 clock nets
       unchanged

``tile-route-timing``, ``cluster-reset-reach`` and ``cluster-ir-vias`` ran
for A0 only, as in release 1.0, and passed.

``make handoff`` ran in the same clone at 21:05, after ``make signoff``, and
wrote the views of A0, B0 and B1 into ``build/handoff/`` in 45 s.

B1 top, release run
-------------------

The verdict lines of ``signoff run signoff/mxu_cluster_b1.toml --release -j
12``, as printed, with the notes left out. The IR item's lines, shortened:

.. code-block:: text

   fail drop/VDD: 2.5984 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055) [open: tool: ...]
   fail drop/VSS: 2.598 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817) [open: tool: ...]

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  corners      11 of 11 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 153 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  frozen       5 of 5 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 243 s
   PASS  constrained  19 of 19 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 244 s
   PASS  sdc          23 of 23 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  bench        16 of 16 items passed, 456 s
   PASS  grid         7 of 7 items passed, 546 s
   PASS  rtl          7 of 7 items passed, 555 s
   PASS  macros       7 of 7 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 1011 s
   PASS  power        4 of 4 items passed, 1034 s
   PASS  routing      6 of 6 items passed, 1481 s
   FAIL  ir           0 of 2 items passed, 1795 s
   PASS  mutants      2 of 2 items passed, 1859 s
   PASS  drc          3 of 3 items passed, 2658 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL mxu_cluster_b1 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The other release runs and the recording runs print the same checks with
their own counts, as the verdict table gives them.

Not done
--------

The tiles' and A0's release runs shared the machine with ``make signoff``
and with each other, as described above, and B1's overlapped the last two
minutes of ``make signoff`` and ``make handoff``. No run was repeated on an
idle machine. CI was not
part of the release. It ran separately on a clean clone of commit 84055ec,
with an empty HOME and four threads beside the release runs, and passed
(``ci: 6 passed``, 31.6 min).
