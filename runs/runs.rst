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

The records beside this table give the cause and fix of each: "First
synthesis of the tile and the column count", "Tile through placement",
"Cluster top through placement" and "Tile through routing and the first
whole sign-off".
