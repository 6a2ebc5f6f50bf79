IR drop of the top's grid
=========================

Sign-off's IR check reads 3.78% on VDD and 3.93% on VSS on cluster-route-8,
against the top's 1.6%. This record shows from the check's own files where it
puts a tile's current, checks the tile abstract against the top's vias, and
judges three changes to the grid by both IR checks.

Where the check puts a tile's current
-------------------------------------

The check's script for each net (``ir/VDD.tcl`` in the run folder) gives every
tile instance its own run's power, 86.76 mW, as the power of one instance.
In the solution (``ir/VDD.current.csv``) that power enters at one M6 node on
each of the tile's 34 supply straps, placed on the tile's vertical centre line
(x = 83.094 um in ``g_tile[0]``, 249.27 um in ``g_tile[1]``), and runs along
the strap to the nearest top V6 vias. These are the M6 segments on either side
of that node on one VDD strap of ``g_tile[0]``, with the next segments out:

.. code-block:: text

   M6,62.1000,274.9050,M6,72.9000,274.9050,7.071e-05
   M6,72.9000,274.9050,M6,83.0940,274.9050,9.292e-04
   M6,83.0940,274.9050,M6,83.7000,274.9050,9.821e-03
   M6,83.7000,274.9050,M6,94.5000,274.9050,6.383e-05

So 9.8 mA enters the via at x = 83.7 um, 0.6 um from the centre line, 0.93 mA
the one at 72.9 um, and the vias further out carry tens of microamperes.
``make cluster-ir-vias`` (``scripts/ir_tile_vias.py``) counts, for each tile
and net, the top's V6 vias over the tile, checks each against the pin shapes
that the tile's LEF writes, and sums the via currents of the solution by
distance from the centre line. On cluster-route-8:

.. list-table::
   :header-rows: 1

   * - net
     - V6 vias a tile
     - on a pin shape
     - largest via current
     - current within 5.4 um of the centre line
     - within 10.8 um
   * - VDD
     - 476 or 510
     - all
     - 2.4 to 9.8 mA
     - 46 to 80%
     - 75 to 91%
   * - VSS
     - 476 or 510
     - all
     - 2.3 to 9.0 mA
     - 41 to 74%
     - 76 to 88%

An even spread would give each via about 0.25 mA and put 7% of the current
within 5.4 um of the centre. Every via lands on a pin shape of its own net, so
the abstract is not at fault (``make cluster-ir-vias-bad-input`` moves the pin
shapes by half the strap pitch and fails). The vias away from the centre do
join the tile's pins, and carry little only because the check feeds nothing
near them.

The current then has to cross the M6 strap from the centre line to the
nearest M7 strap of its net, at 1.32 ohm/um (0.38 ohm a square, 0.288 um
wide). That distance sets the order of the tiles:

.. list-table::
   :header-rows: 1

   * - tile
     - VDD: centre line to M7 strap
     - VDD drop
     - VSS: centre line to M7 strap
     - VSS drop
   * - 0, 4
     - 0.61 um
     - 13.6, 9.1 mV
     - 4.79 um
     - 24.3, 27.5 mV
   * - 1, 5
     - 3.57 um
     - 26.5, 21.9 mV
     - 1.83 um
     - 14.7, 18.6 mV
   * - 2, 6
     - 0.98 um
     - 15.0, 10.2 mV
     - 4.42 um
     - 24.3, 27.4 mV
   * - 3, 7
     - 5.15 um
     - 25.6, 20.1 mV
     - 0.25 um
     - 12.6, 15.6 mV

The remaining spread between tiles with a strap close by (9 to 16 mV) follows
how far the nearest bumps stand from the centre line.

Attempts
--------

Each attempt was taken from the floorplan to GDS (``make cluster-gds``),
timed with ``make cluster-stage-timing`` and judged by ``signoff run
signoff/mxu_cluster.toml --only ir`` with its own ``--out`` and by ``make
cluster-ir`` with that run's cell powers. The layout is placed and routed
afresh for every grid, so setup and hold move by a few picoseconds with the
placement. Rerunning the flow with the old grid gave cluster-route-8's DEF
unchanged. ``make cluster-ir`` now reads its bumps from the list that ``make
cluster-bumps`` writes beside sign-off's feed points, so that both checks see
the same bumps. On cluster-route-8 it reads 0.81% and 1.41% with that list,
as it did with its own grid.

1. **M7 at the tiles' centre lines** (layout ir-grid-1). Over each tile a
   tile grid of its own replaces the cluster's M7 straps. It keeps the 10.8 um pitch of VDD and
   VSS pairs but places them from the tile's centre line: one pair astride
   it (strap centres 0.35 um either side) and a second pair around that one
   (1.05 um), so each net has a strap 0.35 um from the centre line on one side
   and 1.05 um on the other. Each strap meets the tile's M6 pins with a 4 x 7
   cut array and the M8 straps above with 26 x 7. The tile then has 544 vias
   a net, up from 476 or 510, and 75 to 89% of each tile's current goes
   through the four straps within 1.05 um of the centre line.

2. **Bumps over the tiles' centre lines**, on layout ir-grid-1. Each
   rail's bumps stay 50 um apart, VSS half a pitch off VDD in x and y, but the
   columns follow the tiles: a VDD column 12.5 um left of each tile's centre
   line and a VSS column 12.5 um right of it, repeated outwards, with one
   column dropped where two tiles' patterns meet (``make cluster-bumps
   IR_BUMP_COLUMNS=tiles``). That leaves 156 bumps instead of 169. The
   rows stay on the plain grid. Moving them onto the tile rows could not help
   both rails, since one rail's rows would have to fall on a tile row's centre
   and the next row out lies beyond the die.

3. **M7 at twice the density over the tiles** (layout ir-grid-3). As
   attempt 1, with the pairs every 5.4 um instead of 10.8 um (1,020 V6 vias a tile and net), for a
   shorter M6 path from every point of the tile and more V6 and V7 cuts under
   the SRAM bands.

M8 and M9 could not be made denser over the tiles: at 2 um wide and 1 um
apart they are already at the deck's widest strap (M8.W.5, M9.W.5) and its
spacing for wide edges (M8.S.8, M9.S.8).

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off ir VDD, VSS
     - own ir VDD, VSS
     - setup SS, hold FF (flow)
     - overflow, router DRC
   * - cluster-route-8
     - 3.78%, 3.93%
     - 0.81%, 1.41%
     - +26.9, +5.7 ps
     - 5, 0
   * - ir-grid-1: M7 at the centre lines
     - 2.60%, 2.59%
     - 0.92%, 1.47%
     - +21.5, +9.8 ps
     - 8, 0
   * - ir-grid-1 with bumps on the tiles
     - 2.34%, 2.38%
     - 1.07%, 1.56%
     - as attempt 1
     - as attempt 1
   * - ir-grid-3: M7 pairs every 5.4 um
     - 2.49%, 2.50%
     - 1.00%, 1.33%
     - +13.0, +7.0 ps
     - 6, 0

Setup and hold are the flow's own reports of the routed top in the functional
mode (``make cluster-stage-timing STAGE=6_final``), which read the same as
``make flat-timing`` on cluster-route-8. Overflow is the global router's
count of overflowing gcell edges.

In attempt 1 the worst tiles moved from 26.5 to 18.2 mV on VDD and from 27.5
to 18.2 mV on VSS. What is left follows the bumps: ``g_tile[4]`` and
``g_tile[6]``, whose VDD bump column stands 8 um from the centre line, read
6.3 and 6.1 mV, and ``g_tile[1]``, 24 um from its nearest VDD columns, reads
18.2 mV. Attempt 2 evens the tiles out in x (VDD 10.4 to 16.4 mV, VSS 12.5 to
16.6 mV), and then the rows decide: the top row's VDD rows stand 12.5 um
below and 37.5 um above those tiles' centres, and the bottom row's VSS rows
3 um and 53 um above theirs. In the own check, which spreads each tile's
current over its vias, the worst VDD point moved from a corner of
``g_tile[3]`` on cluster-route-8 to a clock buffer at (325.08, 98.55) at the
strip's lower edge, and the worst VSS point stayed at a corner of
``g_tile[4]``. The tile columns of attempt 2 take a VSS column away from the
stream channel, whose lowest row then reads 1.56%.

Attempt 3 took about 0.1% off each net in sign-off (VDD 17.4 mV at
``g_tile[1]`` against 18.2) and 0.14% off the own check's VSS, whose worst
point is a tile corner, but its VDD reads 1.00% at another clock buffer at the
strip's lower edge. It cost timing: the flow's setup fell to +13.0 ps, and
five scan lockup latches borrow time, where ir-grid-1 borrows none. It also
takes 8% of M7's routing resource, over the tiles, where M7 is the only layer
the top's signals can use.

Result
------

The grid of ir-grid-1 stays in ``flow/mxu_cluster/pdn.tcl``, and the bumps
stay on the plain grid. Attempt 2 reads lower in sign-off, but the
specification places each rail's bumps on a 50 um grid, it drops 13 bumps,
and it takes the own check's VSS margin down to 0.04%. Attempt 3 reads
about 0.1% lower, but costs 14 ps of the flow's setup against cluster-route-8
and borrows at five latches, and its sign-off slack was not run.

Sign-off's routing, electrical and slack checks on ir-grid-1 (``--only
routing,electrical,slack``) all pass:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  routing      6 of 6 items passed, 1430 s
   figures: wire_length_um=4.1032e+05 period_ns=1 setup_slack_ns=0.034125 hold_slack_ns=0.009331

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - cluster-route-8
     - ir-grid-1
   * - setup, func SS
     - +40.5 ps
     - +34.1 ps
   * - hold, func FF
     - +3.8 ps
     - +9.3 ps
   * - worst slew, func SS
     - 132.7 ps (``out_tdata[63]``)
     - 115.7 ps (``wire15193/A``)
   * - router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - signal wire length
     - 411,468 um
     - 410,315 um

The worst setup path is a requantizer lane's in both layouts, which are
placed afresh from the floorplan. Whether the 6 ps it lost come from the
placement or from the M7 straps over the tiles was not looked into.

With the kept grid, sign-off's IR reads 2.60% and 2.59%, still over 1.6%, so
the IR item stays on its 'tool:' row in ``signoff/pending``. The check
models a tile as one instance fed at its centre line, and as long as it does,
no grid that keeps the bump plan brings it under 1.6%: the best tile (6.1 mV)
already has a strap 0.35 um from the line and a bump column 8 um from it.

Retry with sign-off 1.6d
------------------------

Sign-off's notes for version 1.6d ask for every 'tool:' row to be tried
again. We ran its ir check alone on the B1 build of b1-signoff-2 (run
ir-retry-1, ``signoff run signoff/mxu_cluster_b1.toml --only ir -j 4``, 24
minutes). It read the same figures as before, on the same tiles::

    fail drop/VDD: 2.5984 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055)
    fail drop/VSS: 2.598 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817)

Its solver script still sets each tile's power on the tile's instance and
feeds the grid over the bumps alone, so the 'tool:' rows stand. A0's and
B0's rows were not retried on their own builds, which the release run of
this session judges again.

Sign-off's notes asked once more for every 'tool:' row to be tried again,
after a change to its notes on closing. Run ir-retry-2 ran the ir check alone
on the A0 top and on the C0 top of c0-build and c0-eco-3 (``signoff run
signoff/mxu_cluster.toml --only ir -j 4`` and the same for
``mxu_cluster_c0``, side by side, 36 and 40 minutes, commit 2fda146). C0's solver script for VDD equals that of
c0-signoff-2, and the figures are unchanged::

    mxu_cluster     fail drop/VDD: 2.5981 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055)
    mxu_cluster     fail drop/VSS: 2.5977 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817)
    mxu_cluster_c0  fail drop/VDD: 2.5984 % (at most 1.6), 18.2 mV at g_tile[1].u_tile (249.27, 287.055)
    mxu_cluster_c0  fail drop/VSS: 2.598 % (at most 1.6), 18.2 mV at g_tile[6].u_tile (419.478, 47.817)

The rows of B0, B1 and B2 were not retried. B0 and B1 keep A0's grid, bumps
and tiles, and C0 keeps B2's.

Not checked
-----------

DRC and LVS did not run on any attempt. The tile grid reuses the cluster's
strap width, cut arrays and cut pitches, and no two of its straps stand closer
than 0.156 um (M7 allows 0.032 um). Sign-off's routing, electrical and slack
checks ran on ir-grid-1 alone, and no whole sign-off run was made on it, so
the README's other figures stay those of cluster-route-8. Timing of
attempt 3 is the flow's only. Every own-check figure uses the cell powers of
the sign-off run on its own layout, except attempt 2, which shares
ir-grid-1's layout and power.
