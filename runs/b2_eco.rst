B2 spare cells at both levels (runs b2-eco-1 to b2-eco-4)
=========================================================

Revision B2 adds spare cells to the routed B0 tile and the routed B1 top and
changes no function (specification, Late changes and spare cells).
``scripts/spare_plan.py`` plans the groups from the DEF that each ECO starts
from, ``flow/eco/b2_spares.tcl`` builds them into a copy of the database as
the ECO's patch, and B0's own sessions follow with revision B2 on B0 (tile)
and on B1 (top): the repair with no margin, the route with the held nets as
obstructions, extraction and the summary's checks. ``make b2`` runs both
levels, the tile first, since the top reads B2's tile views.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - touched
     - result
   * - b2-eco-1
     - tile
     - first groups (21 x1 RVT spares and two ties), B0's repair margins,
       clock nets held
     - 564 (2.39%)
     - fail: the repair resized one cell and buffered 11 nets that sat
       between 90 and 100 ps, and the router left a short between
       ``spare_g14_flop0``'s M2 and clock net ``clknet_leaf_0__04890_``
   * - b2-eco-2
     - tile, top
     - no repair margin; SDFH and XOR2 moved clear of clock wiring; groups
       only in bins wholly clear of the keep-outs (the first try put 36 of
       the top's spares in the tile-edge band)
     - 552 (2.34%), 1,472 (4.65%)
     - pass, own checks and tile sign-off pass; later found to have moved
       17 signal nets of the tile
   * - b2-eco-3
     - tile, top
     - after the plan's review: LVT x2 spares, cover groups, every routed
       net held in the route
     - 552, 1,490 (4.71%)
     - tile pass; top route stopped on five spare pins with no access
       point under held wires; carry one NOR2 short
   * - b2-eco-4
     - tile, top
     - spares also moved clear when a signal pin has less than one M2 pitch
       free; 62 full groups at the top
     - 552 (2.34%), 1,536 (4.85%)
     - pass: every item of both summaries, the own checks and the carry

b2-eco-1 showed two things about a spare ECO on a routed database. B0's
repair margins are meant for the repair of B0 itself, and on a database that
B0's sign-off passed they still find nets between 90 and 100 ps, so B2's
repair runs with no margin and only mends what the spares would break. And an
SDFHx1 has M2 shapes, which a held clock wire can short:

::

   violation type: Short
       srcs: net:clknet_leaf_0__04890_ inst:spare_g14_flop0
       bbox = (85.9810, 44.8920) - (86.8190, 44.9100) on Layer M2

The review of the plan (design review, P1 to P11) followed b2-eco-2. Its
fixes changed the kinds, the counts, the route and the carry map. The
signal-wiring comparison that it asked for showed that b2-eco-2's route had
moved 17 signal nets of the tile (first ``_02456_``) beside the spares, with
only the clock nets held. From b2-eco-3 on, every net that keeps its wiring
through the repair session is held as special wiring, so the router routes
the tie nets alone. At the top five spare pins then had no access point
(``DRT-0073``), so b2-eco-4 also moves a spare whose signal pin on M1 has less
than one M2 pitch left free of the wires over it:

::

   [ERROR DRT-0073] No access point for spare_g25_aoi21_0/A2 (AOI21x1_ASAP7_75t_L).
     5 pins have none (AO32x2_ASAP7_75t_L/B1 N: 1, AO32x2_ASAP7_75t_L/B2 N: 1, ...)

b2-eco-4 moved 113 spares of the tile and 237 of the top to clear the wiring,
and both routes ended with no violation.

b2-eco-4
--------

Figures from the ECO's summaries (timing under B0's constraints, in the ECO's
session) and the own checks, against the revision before:

.. list-table::
   :header-rows: 1

   * - item
     - tile (against B0)
     - top (against B1)
   * - groups, spares, tie cells
     - 24 full, 504, 48
     - 62 full and 10 cover, 1,402, 134
   * - touched
     - 552 of 23,639 (2.34%), all added
     - 1,536 of 31,656 (4.85%), all added
   * - setup WNS at SS, func (before, after)
     - +28.7, +28.7 ps
     - +9.7, +9.7 ps
   * - hold WNS at FF, func
     - +5.6, +5.7 ps
     - +4.7, +4.7 ps
   * - TNS, setup and hold, both modes
     - 0
     - 0
   * - data and clock pins over 100 ps
     - 0
     - 0
   * - hold buffers
     - 1.04% of cell area
     - 1.05%
   * - cells of the start moved or resized
     - 0
     - 0
   * - nets of the start rewired
     - 0 of 25,549, clock nets 0 of 191
     - 0 of 32,675, clock nets 0 of 301
   * - fill and decap cells that gave way
     - 656 of 37,902 removed or changed
     - 5,361 of 318,607
   * - routing violations
     - 0 (48 tie nets routed)
     - 0 (134 tie nets)
   * - largest distance to a spare, any logic cell
     - 72.1 um (flop), limit 80
     - 75.2 um (XOR2), limit 90
   * - cell-kind pairs beyond 50 um outside the keep-outs
     - 0 (farthest 43.8 um)
     - 0 (farthest 45.7 um)
   * - B1's cells carried within 50 um
     -
     - 367 of 367 (90 by freed cells), farthest 49.9 um

The top's flat timing with B2's tile (``make b2-flat-timing``) reads setup
+9.7 ps at SS and hold +4.7 ps at FF in functional mode, as B1's did. Clock-pin
slew is at most 51.6 ps in the tile and 70.2 ps at the top, and the scan
flushes pass with 24 spare flops off the tile's chains and 96 off the
cluster's (72 of the top's own and 24 of the tile netlist it reads).

Pictures of the spare groups over each level (``make b2-pictures``), in red,
with the keep-outs hatched:

.. image:: pictures/tile_b2_spares.png

.. image:: pictures/cluster_b2_spares.png

Sign-off
--------

Sign-off runs of B2, each on the layout named. The top's ``levels`` check
reads the tile's report of b2-signoff-3. b2-signoff-6 repeats the tile with
the configuration as committed, into a folder of its own, and wrote the
tile's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - configuration, layout
     - verdict
   * - b2-signoff-1
     - ``mxu_tile_b2``, b2-eco-2
     - stopped after ``frozen`` failed: ``logic`` and ``clock_tree`` count
       the 24 spare flops as added registers and sinks, and the exception
       ``FILLER_*`` matched nothing; the flops are now listed under
       ``frozen.except`` with their reason
   * - b2-signoff-2
     - ``mxu_tile_b2``, b2-eco-2
     - SIGNOFF PASS, 29 checks
   * - b2-signoff-3
     - ``mxu_tile_b2``, b2-eco-4
     - SIGNOFF PASS, 29 checks (35.5 min); setup +33.8 ps at SS, hold
       +5.7 ps at FF, static IR drop 0.286%
   * - b2-signoff-4
     - ``mxu_cluster_b2``, b2-eco-4
     - stopped after ``frozen`` failed on the ten cover groups' flops, which
       the exception ``spare_g*_flop_*`` missed; it is now
       ``spare_*_flop_*`` at both levels
   * - b2-signoff-5
     - ``mxu_cluster_b2``, b2-eco-4
     - SIGNOFF FAIL on ir alone, 29 checks passed: B2's 'tool:' row was
       added to ``signoff/pending`` while it ran (89 min, beside b2-signoff-6)
   * - b2-signoff-6
     - ``mxu_tile_b2``, b2-eco-4, ``--record``
     - SIGNOFF PASS, 29 checks (44.7 min, beside b2-signoff-5)
   * - b2-signoff-7
     - ``mxu_cluster_b2``, b2-eco-4, ``--record``, alone on the machine
     - SIGNOFF OPEN: 29 checks pass, ir open on its 'tool:' row (63 min);
       every figure as b2-signoff-5

The top's IR item reads what it read for A0, B0 and B1, and its 'tool:' row
stands for B2 as well, with our own check at 0.875% on VDD and 1.473% on VSS
(``make cluster-b2-ir``):

::

   FAIL  ir           0 of 2 items passed, 2900 s
           fail drop/VDD: 2.5984 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055)
           fail drop/VSS: 2.598 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817)

Not done
--------

- A synthesis of B1's cones onto the spare kinds, with the group counts as
  budgets (design review, P3).
- A metal-only revision. Every case of the verification record passes on B1's
  function, so there is no C0.
- Timing of B1's patch as rewired onto the spares.
- B2's top inside one ``make signoff``, and its release run. Release 1.2's
  first attempt (record "Release 1.2") judged B2's tile inside ``make
  signoff`` and with ``--release`` (SIGNOFF PASS both times) and stopped
  before B2's top.
