Release 1.0
===========

Release 1.0 was built and judged by one ``make signoff`` on a clean clone of
commit e3d6d00, with its ``build/`` linked to an empty folder under
``/var/cache``, an empty ``HOME`` and eight threads::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

It synthesized and laid out the tile and the top and judged revision A0 of
both levels in 1 h 34 min: both sign-off runs and every A0 own check
finished, and they are the A0 results below. The lock check found the
locked limits there and compared them (``PASS lock``).
``--record`` wrote each run's figures into the clone's ``runs/signoff.csv``,
which is committed with this record. The layouts it built are those of
cluster-route-14 and tile-route-4: the same cell counts, hold buffers and
sign-off slacks.

Its B0 half failed for a reason outside the design. While the B0 tile's
sign-off ran, the disk filled up with the build folders of earlier
experiments, and that run and every B0 step after it stopped with ``No space
left on device`` (``OSError: [Errno 28]``). We deleted the old folders and ran
the B0 steps of ``make signoff`` once more in the same clone, each by its own
``make`` call in the order that ``make signoff`` uses, from an emptied
``build/b0``. So A0 and B0 come from the same clone and commit, but not from
one invocation.

A first attempt with ``SIGNOFF_FLAGS="--release --record"`` stopped at the
tile's sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. The release runs were therefore made
after the recording ones, each as ``signoff run signoff/NAME.toml --release
-j 4 --out build/signoff/release_NAME`` in the same clone, beside the later
steps of ``make signoff``. The tile's two ran then. The top's two ran to
their verdicts in the next session, one after the other with ``-j 8`` on an
otherwise idle machine, in the same clone and on the same build folder, which
had been kept: its ``runs/signoff.csv`` still held the record of the run, and
both runs' ``record`` item compared their figures with it and passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - A0 tile, ``signoff/mxu_tile.toml``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - A0 top, ``signoff/mxu_cluster.toml``
     - SIGNOFF OPEN, 28 checks pass, ir open on its 'tool:' row
     - SIGNOFF FAIL: 29 checks pass, ir fails (a release counts no pending row)
   * - B0 tile, ``signoff/mxu_tile_b0.toml``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - B0 top, ``signoff/mxu_cluster_b0.toml``
     - SIGNOFF OPEN, 29 checks pass, ir open on its 'tool:' row
     - SIGNOFF FAIL: 30 checks pass, ir fails (a release counts no pending row)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - B0
   * - ``tile-targets``
     - pass: utilization 50.6% without taps, SLVT 5.6%, hold buffers 1.06%,
       channels 4.60 to 4.65 um
     - pass: utilization 50.6%, SLVT 5.7%, hold buffers 1.06%
   * - ``cluster-targets``
     - pass: utilization 55.1%, SLVT 10.1%, hold buffers 1.10% (561),
       channels 7.96 to 11.99 um, pins in order
     - pass: utilization 55.1%, SLVT 10.1%, hold buffers 1.10% (562)
   * - clock-pin slew, both modes
     - pass: tile 51.3 ps at SS and 45.2 ps at FF; top 69.6 and 57.9 ps
     - pass: tile 51.6 ps at SS and 45.5 ps at FF; top 69.6 and 57.9 ps
   * - scan flush
     - pass: tile 8 chains of 4,375 flops; top 4 chains of 40,214 flops
     - pass: the same chains and flops as A0
   * - reset from an all-X start
     - pass: tile 10 and top 5 control outputs defined
     - pass: tile 10 and top 5 control outputs defined
   * - ``tile-route-timing``
     - pass: setup +28.4 ps at SS, hold +22.6 ps at FF in the flow's view,
       every SRAM clock ahead of the registers' mean
     - not a B0 step
   * - ``cluster-reset-reach``
     - pass: ``core_rst_n`` in shift reaches 2,757 endpoints, 2,748 through
       the test-mode arm; ``apb_rst_n`` 49 and 46
     - not a B0 step
   * - top IR drop, own check
     - pass: 0.875% on VDD, 1.473% on VSS against 1.6%
     - pass: 0.875% on VDD, 1.473% on VSS
   * - ``cluster-ir-vias``
     - pass: every top V6 via over a tile lands on the tile's pin of its net
     - not a B0 step
   * - flat timing across both levels
     - pass: setup +11.6 ps at SS (func), hold +6.5 ps at FF (shift)
     - pass: setup +11.6 ps at SS, hold +4.7 ps at FF (10 ps hold uncertainty)
   * - B0 against A0 (touched share, macros in place, clock wiring)
     - not an A0 step
     - pass: tile 0.79% touched (185), top 0.01% (3); every macro and tile in place; 191 and 301 clock nets unchanged, shape by shape


A0 tile (``signoff/mxu_tile.toml``)
-----------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  crossings    2 of 2 items passed, 175 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 449 s
   PASS  electrical   13 of 13 items passed, 449 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  corners      11 of 11 items passed, 449 s
   PASS  macros       11 of 11 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  constrained  19 of 19 items passed, 669 s
   PASS  clocks       10 of 10 items passed, 669 s
   PASS  sdc          22 of 22 items passed, 669 s
   PASS  bench        14 of 14 items passed, 682 s
   PASS  coverage     3 of 3 items passed, 844 s
   PASS  rtl          7 of 7 items passed, 881 s
   PASS  drc          3 of 3 items passed, 1022 s
   PASS  power        3 of 3 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1193 s
   PASS  gatesim      22 of 22 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0 top (``signoff/mxu_cluster.toml``)
-------------------------------------

The open item's lines, shortened:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1532 s
           fail drop/VDD: 2.5981 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055) [open: tool: ...]
           fail drop/VSS: 2.5977 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817) [open: tool: ...]

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 260 s
   PASS  slack        42 of 42 items passed, 261 s
   PASS  corners      11 of 11 items passed, 265 s
   PASS  placement    4 of 4 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  sdc          23 of 23 items passed, 421 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  bench        16 of 16 items passed, 519 s
   PASS  coverage     3 of 3 items passed, 552 s
   PASS  power        4 of 4 items passed, 586 s
   PASS  grid         7 of 7 items passed, 636 s
   PASS  macros       7 of 7 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 1312 s
   OPEN  ir           0 of 2 items passed, 1532 s
   PASS  routing      6 of 6 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 2502 s
   PASS  drc          3 of 3 items passed, 3918 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

B0 tile (``signoff/mxu_tile_b0.toml``)
---------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 51 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 97 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  corners      11 of 11 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  crossings    2 of 2 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 330 s
   PASS  clocks       10 of 10 items passed, 330 s
   PASS  sdc          22 of 22 items passed, 330 s
   PASS  routing      6 of 6 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 386 s
   PASS  macros       11 of 11 items passed, 463 s
   PASS  bench        14 of 14 items passed, 784 s
   PASS  power        3 of 3 items passed, 970 s
   PASS  coverage     3 of 3 items passed, 1014 s
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1368 s
   PASS  gatesim      22 of 22 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1533 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 top (``signoff/mxu_cluster_b0.toml``)
-----------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  crossings    6 of 6 items passed, 180 s
   PASS  frozen       6 of 6 items passed, 194 s
   PASS  parasitics   3 of 3 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  slack        42 of 42 items passed, 242 s
   PASS  corners      11 of 11 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 461 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          23 of 23 items passed, 567 s
   PASS  grid         7 of 7 items passed, 827 s
   PASS  power        4 of 4 items passed, 867 s
   PASS  rtl          7 of 7 items passed, 940 s
   PASS  lvs          7 of 7 items passed, 960 s
   PASS  bench        16 of 16 items passed, 1119 s
   PASS  macros       7 of 7 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1458 s
   OPEN  ir           0 of 2 items passed, 2109 s
   PASS  routing      6 of 6 items passed, 2238 s
   PASS  mutants      2 of 2 items passed, 3137 s
   PASS  drc          3 of 3 items passed, 4442 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record


Release runs
------------

``signoff run --release`` judges the same bars with no pending row: an open
item fails there.

- A0 tile: SIGNOFF PASS, 29 checks (``record`` compared too).
- B0 tile: SIGNOFF PASS, 30 checks.
- A0 top, earlier attempts: the first run broke on the full disk (routing,
  grid and activity in error). The second passed 25 checks and failed
  ``ir``, and we stopped it with its DRC at 215 of 456 windows, so that the
  B0 top's sign-off could finish before that session's landing. It printed
  no verdict.
- A0 top, ``build/signoff/release_mxu_cluster``: SIGNOFF FAIL in 56 min.
  Every check but ``ir`` passed, ``record`` among them (37 of 37 items).
  ``ir`` read 2.5981% on VDD and 2.5977% on VSS against 1.6%, the figures of
  the recording run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  crossings    6 of 6 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 262 s
   PASS  electrical   13 of 13 items passed, 270 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  corners      11 of 11 items passed, 272 s
   PASS  bench        16 of 16 items passed, 523 s
   PASS  coverage     3 of 3 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 568 s
   PASS  sdc          23 of 23 items passed, 568 s
   PASS  grid         7 of 7 items passed, 604 s
   PASS  power        4 of 4 items passed, 647 s
   PASS  macros       7 of 7 items passed, 648 s
   PASS  rtl          7 of 7 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   FAIL  ir           0 of 2 items passed, 1610 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL mxu_cluster (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

- B0 top, ``build/signoff/release_mxu_cluster_b0``: SIGNOFF FAIL in 57 min.
  Every check but ``ir`` passed, ``frozen`` and ``record`` (37 of 37 items)
  among them. ``ir`` read 2.5984% on VDD and 2.5980% on VSS:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  crossings    6 of 6 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        42 of 42 items passed, 209 s
   PASS  corners      11 of 11 items passed, 211 s
   PASS  constrained  19 of 19 items passed, 321 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 321 s
   PASS  sdc          23 of 23 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  grid         7 of 7 items passed, 499 s
   PASS  macros       7 of 7 items passed, 535 s
   PASS  bench        16 of 16 items passed, 541 s
   PASS  power        4 of 4 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 962 s
   PASS  gatesim      24 of 24 items passed, 1290 s
   FAIL  ir           0 of 2 items passed, 1302 s
   PASS  routing      6 of 6 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 3412 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL mxu_cluster_b0 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The top's ir check tried again
------------------------------

Before the top's release runs, ``signoff run signoff/mxu_cluster.toml --only
ir -j 4`` ran once more on the same build (folder ``build/signoff/ir_retry``,
23 min with the activity run that it needs). It gave the same figures,
2.5981% on VDD and 2.5977% on VSS, and the same places of worst drop, so the
'tool:' rows stay as they are.

The tile's timing views
-----------------------

The tile's Liberty views that the top reads are written one corner a session,
from the tile's SDC without its driving cells (``flow/mxu_cluster/tile_views.tcl``).
Read back from this build, the first clock-to-output table of the views
starts at 346.96 ps at SS, 250.52 ps at TT and 195.51 ps at FF, so the fast
view has the fast corner's delays.

What failed or was not run
--------------------------

- The B0 half of ``make signoff`` did not run in the same invocation as the
  A0 half, because of the full disk.
- The release runs of the top fail, in both revisions, on the ir item alone,
  which is open on its 'tool:' rows in ``make signoff``.
