Sign-off excerpts
=================

The verdict lines of earlier whole ``signoff run`` of each level, of B1's
top, of B2 at both levels and of C0's top, as the command printed them (notes and most item lines left out). Those of the
release runs are in the records "Release 1.0" (A0 and B0) and "Release 1.1"
(A0, B0 and B1), and the B0 top's failing lines of release 1.2's first
attempt in "Release 1.2".

Tile, tile-route-4 (``signoff run signoff/mxu_tile.toml --record``)
--------------------------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 78 s
   PASS  crossings    2 of 2 items passed, 195 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 727 s
   PASS  electrical   13 of 13 items passed, 785 s
   PASS  parasitics   3 of 3 items passed, 786 s
   PASS  slack        36 of 36 items passed, 787 s
   PASS  corners      11 of 11 items passed, 787 s
   PASS  power        3 of 3 items passed, 895 s
   PASS  exceptions   3 of 3 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 910 s
   PASS  clocks       10 of 10 items passed, 910 s
   PASS  sdc          22 of 22 items passed, 910 s
   PASS  macros       11 of 11 items passed, 999 s
   PASS  rtl          7 of 7 items passed, 1060 s
   PASS  bench        14 of 14 items passed, 1139 s
   PASS  ir           2 of 2 items passed, 1147 s
   PASS  coverage     3 of 3 items passed, 1185 s
   PASS  drc          3 of 3 items passed, 1329 s
   PASS  gatesim      22 of 22 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1512 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (256) is not judged; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, cluster-route-8 (``signoff run signoff/mxu_cluster.toml --record``)
-------------------------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 61 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        42 of 42 items passed, 111 s
   PASS  corners      11 of 11 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  crossings    6 of 6 items passed, 165 s
   PASS  bench        15 of 15 items passed, 272 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  sdc          23 of 23 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  grid         7 of 7 items passed, 428 s
   PASS  power        4 of 4 items passed, 448 s
   PASS  macros       7 of 7 items passed, 515 s
   PASS  gatesim      22 of 22 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 556 s
   PASS  lvs          7 of 7 items passed, 690 s
   OPEN  ir           0 of 2 items passed, 1176 s
           fail drop/VDD: 3.7849 % (at most 1.6), 26.5 mV at g_tile[1].u_tile (249.27, 287.055) [open: tool: the ir check puts each hardened tile's 86.8 
           fail drop/VSS: 3.9316 % (at most 1.6), 27.5 mV at g_tile[4].u_tile (83.094, 47.817) [open: tool: the ir check puts each hardened tile's 86.8 m
   PASS  routing      6 of 6 items passed, 1221 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

B1 top, b1-signoff-2 (``signoff run signoff/mxu_cluster_b1.toml --record``)
---------------------------------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  corners      11 of 11 items passed, 142 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  frozen       5 of 5 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  crossings    6 of 6 items passed, 382 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  bench        16 of 16 items passed, 547 s
   PASS  clocks       16 of 16 items passed, 547 s
   PASS  exceptions   3 of 3 items passed, 547 s
   PASS  constrained  19 of 19 items passed, 548 s
   PASS  sdc          23 of 23 items passed, 548 s
   PASS  rtl          7 of 7 items passed, 622 s
   PASS  grid         7 of 7 items passed, 626 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  lvs          7 of 7 items passed, 866 s
   PASS  macros       7 of 7 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 935 s
   PASS  routing      6 of 6 items passed, 1466 s
   OPEN  ir           0 of 2 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster_b1 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

B2 tile, b2-signoff-6 (``signoff run signoff/mxu_tile_b2.toml --record`` on b2-eco-4)
-------------------------------------------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  frozen       8 of 8 items passed, 124 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  crossings    2 of 2 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  routing      6 of 6 items passed, 353 s
   PASS  rtl          7 of 7 items passed, 873 s
   PASS  macros       11 of 11 items passed, 1008 s
   PASS  exceptions   3 of 3 items passed, 1129 s
   PASS  constrained  19 of 19 items passed, 1130 s
   PASS  clocks       10 of 10 items passed, 1130 s
   PASS  sdc          22 of 22 items passed, 1130 s
   PASS  power        3 of 3 items passed, 1910 s
   PASS  coverage     3 of 3 items passed, 1943 s
   PASS  bench        14 of 14 items passed, 1944 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  gatesim      22 of 22 items passed, 2613 s
   PASS  mutants      2 of 2 items passed, 2675 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile_b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   note: logic: frozen.except allows 24 changes
   note: clock_tree: frozen.except allows 24 changes

B2 top, b2-signoff-5 (``signoff run signoff/mxu_cluster_b2.toml --record`` on b2-eco-4)
---------------------------------------------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  frozen       8 of 8 items passed, 230 s
   PASS  constrained  19 of 19 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  exceptions   3 of 3 items passed, 303 s
   PASS  sdc          23 of 23 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  grid         7 of 7 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 982 s
   PASS  power        4 of 4 items passed, 1425 s
   PASS  rtl          7 of 7 items passed, 1558 s
   PASS  bench        16 of 16 items passed, 1987 s
   PASS  macros       7 of 7 items passed, 1999 s
   PASS  coverage     3 of 3 items passed, 2208 s
   FAIL  ir           0 of 2 items passed, 2900 s
   PASS  routing      6 of 6 items passed, 2965 s
   PASS  gatesim      24 of 24 items passed, 3023 s
   PASS  mutants      2 of 2 items passed, 4054 s
   PASS  drc          3 of 3 items passed, 5335 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mxu_cluster_b2 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

The same configuration on the same layout, run again once the row stood in
``signoff/pending`` (b2-signoff-7), ended:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2701 s
   SIGNOFF OPEN mxu_cluster_b2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Tiles, c0-tiles (``make signoff-tile``, ``signoff-tile-b0`` and ``signoff-tile-b2`` on c0-build)
-------------------------------------------------------------------------------------------------

The tile's sign-off bench has twelve runs here, with the packet run and the
collision sweeps. Each run's bench line and verdict:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1731 s
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed, 2193 s
   SIGNOFF PASS mxu_tile_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  bench        15 of 15 items passed, 1433 s
   SIGNOFF PASS mxu_tile_b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

C0 top, c0-signoff-1 (``make signoff-cluster-c0`` on c0-eco-3)
---------------------------------------------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  frozen       6 of 6 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  bench        16 of 16 items passed, 1676 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 2240 s
   FAIL  ir           0 of 2 items passed, 3195 s
   PASS  gatesim      24 of 24 items passed, 3418 s
   PASS  routing      6 of 6 items passed, 4014 s
   PASS  mutants      2 of 2 items passed, 5380 s
   PASS  drc          3 of 3 items passed, 8040 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mxu_cluster_c0 (not signed off): 29 passed; failed: ir, record; not applicable: antenna, rebuilt, faults


The same configuration on the same layout with ``--record`` and the row in
``signoff/pending`` (c0-signoff-2) ended:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3190 s
   PASS  drc          3 of 3 items passed, 6489 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mxu_cluster_c0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

A0 top, top-recheck-a0 (``make signoff-cluster`` on c0-build, the current testbench)
-------------------------------------------------------------------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 613 s
   PASS  bench        16 of 16 items passed, 1414 s
   PASS  coverage     3 of 3 items passed, 1542 s
   PASS  power        4 of 4 items passed, 2083 s
   PASS  gatesim      24 of 24 items passed, 2733 s
   OPEN  ir           0 of 2 items passed, 3617 s
   PASS  mutants      2 of 2 items passed, 4819 s
   PASS  drc          3 of 3 items passed, 7906 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN mxu_cluster (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

B1 top, top-recheck-b1-2 (``make signoff-cluster-b1`` on c0-build, the current testbench)
------------------------------------------------------------------------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 1064 s
   PASS  coverage     3 of 3 items passed, 2093 s
   PASS  bench        16 of 16 items passed, 3143 s
   OPEN  ir           0 of 2 items passed, 3302 s
   PASS  gatesim      24 of 24 items passed, 3307 s
   PASS  mutants      2 of 2 items passed, 5152 s
   PASS  drc          3 of 3 items passed, 8028 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN mxu_cluster_b1 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

C0's steps, c0-lane-1 (``signoff-tile-b2``, a partial run and ``signoff-cluster-c0`` from an empty build folder)
------------------------------------------------------------------------------------------------------------------

The partial run on C0's netlist, once ``cluster-c0`` had built it:

.. code-block:: text

   PASS  size         2 of 2 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  gatesim      24 of 24 items passed, 718 s
   SIGNOFF PARTIAL mxu_cluster_c0 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The B2 tile's verdict:

.. code-block:: text

   SIGNOFF PASS mxu_tile_b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The C0 top:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 1398 s
   OPEN  ir           0 of 2 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 2811 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF OPEN mxu_cluster_c0 (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults
