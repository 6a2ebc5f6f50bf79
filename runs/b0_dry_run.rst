B0 dry run on the A0 databases
==============================

``flow/eco/b0_eco.tcl`` is the first cut of the B0 ECO. It reads a routed A0
database with both corners and the A0 constraints, adds the B0 limits
(``flow/eco/b0.sdc``: 10 ps of hold uncertainty and 100 ps of maximum
transition), repairs transition and then hold, legalizes with every unchanged
cell locked, routes the changed nets again and reports against the budgets of
the specification's Revision B0 section. The clock tree, macros, pins and tile
placement are compared before and after. ``make tile-b0-dry`` and
``make cluster-b0-dry`` run it on the current A0 databases and write
``build/b0dry/<level>/summary.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, A0 run
     - touched (budget 5%)
     - hold buffers after (budget 8%)
     - setup SS before, after (ps)
     - hold FF before, after (ps)
     - pins over 100 ps before, after
     - verdict
   * - tile, tile-route-4
     - 204 (0.87%)
     - 1.09% (487 A0, 18 added)
     - +28.4, +28.3
     - +5.6, +7.0
     - 77, 0
     - pass
   * - top, cluster-route-1
     - 317 (0.99%)
     - 4.07%
     - +0.0, +0.0
     - +1.7, +6.6
     - 46, 50
     - fail: stream inputs over 100 ps
   * - top, cluster-route-3
     - 352 (1.05%)
     - 5.20% (2,645 A0, 300 added)
     - +0.0, +0.0
     - +4.4, +6.7
     - 3, 0
     - pass
   * - top, cluster-route-4
     - 195 (0.56%)
     - 4.99% (2,748 A0, 105 added)
     - +3.6, +3.6
     - +2.8, +6.7
     - 26, 0
     - pass
   * - top, cluster-route-5
     - 247 (0.71%)
     - 5.86% (3,214 A0, 126 added)
     - +0.0, +0.0
     - +3.0, +6.9
     - 4, 0
     - pass
   * - top, cluster-route-6
     - 175 (0.53%)
     - 3.86% (2,094 A0, 117 added)
     - -7.6, -4.8
     - -1.9, +7.0
     - 1, 0
     - fail: setup at SS
   * - top, cluster-route-7
     - 176 (0.50%)
     - 7.24% (3,927 A0)
     - 0.0, 0.0
     - +4.3, +7.0
     - 0, 0
     - pass
   * - top, cluster-route-8
     - 311 (0.90%)
     - 6.53% (3,514 A0, 178 added)
     - +26.9, +24.2
     - +0.7, +6.8
     - 2, 0
     - fail: two frozen clock wires rerouted

Figures are the session's own, on the flow's parasitics, which serve both
corners. The tile's B0 layout was also put through sign-off's slack,
electrical, routing and placement checks once (on the tile of 19:10 before
tile-route-4): all passed, with the worst slew 94.4 ps. That check set the
repair's slew margin at 10%, since at 5% sign-off read one pin at 100.4 ps
where the session read 93.8 ps.

On cluster-route-1 the 46 pins over 100 ps were the stream inputs and their
first cells: the pins are at the south edge and the first buffers stood 96 um
away in the strip. That led to the rows in the stream channel (see "Cluster
top through routing"). On cluster-route-2 the detailed route of the ECO moved
the wiring of one frozen clock net beside a rerouted net
(``clknet_leaf_48_core_clk``), which the script reported as a failure, and on
cluster-route-8 two; on cluster-route-3, -5, -6 and -7 nothing frozen moved.
The script must hold the clock nets' wiring during its route, which it does
not yet do.

On cluster-route-6 the script reads setup at SS 7.6 ps short before the ECO
and 4.8 ps after. It times with the flow's constraints, which leave
``scan_en`` and ``test_mode`` free at the functional clock, while sign-off's
``func`` and ``shift`` modes and flat timing show no negative setup on the
same layout. Which path it is was not read; the script should time the two
sign-off modes instead.

What this says about A0's margins
---------------------------------

Neither level needs a tighter transition target in A0: the tile's 77 pins
over 100 ps and the top's 26 cost under 1.1% of the instances. Hold is the
narrow one. The tile had 5.6 ps left at B0's uncertainty and the top 0.7 ps (cluster-route-8),
so the A0 hold margin of 12 ps only just holds at the top. Flat timing reads hold inside a tile 4
to 6 ps worse than the tile alone, which a margin of 13 to 14 ps would cover.
The top's hold buffers (7.2% after B0 on cluster-route-7, 3.9% on
cluster-route-6) are most of the 8% budget, and the
register file's scan and staging paths hold most of them.

Not done
--------

The script writes no B0 netlist for the equivalence proof, there is no B0
sign-off configuration yet, and the route retry after a stopped detailed route
has never been exercised. Hold buffers are found by the ``hold`` prefix of the
repair's names. The script takes A0's fences off before it legalizes: with the
top's stream-port fence in place, the legalizer failed its own check with 31
cells off their rows.
