Tile through routing and the first whole sign-off
=================================================

The eight-column tile was taken from placement through the clock tree, global
and detailed routing, fill and GDS, with the SS and FF corners loaded and a
12 ps hold margin kept for B0. The clock tree uses LVT BUFx12 buffers with
its wires estimated on M5. The SRAM clock pins are taken off before the tree
is built and hung on it afterwards, each through a buffer of its own.

First whole sign-off (run tile-route-1, commit 7dc6ce9): SIGNOFF FAIL. Timing,
clocks, routing, DRC, LVS, equivalence, the RTL check, coverage, crossings and
power passed. These failed:

.. code-block:: text

   FAIL  structure  unread_input: test_mode
   FAIL  electrical port_buffers: scan_out[0], sp_slot[1], sp_slot[2], sp_slot[3]
   FAIL  ir         drop/VDD: 0.42186 % (at most 0.4), 2.95 mV at g_pair[0].u_acc.u_ram
   FAIL  gatesim    fails from seed3: mxu_sequencer.sv:498 a_drain_alone
   ERROR record     runs/signoff.csv has no row for mxu_tile

Causes and fixes, in the order they were applied:

* The tile has no reset synchronizer, so ``test_mode`` is unread inside it.
  It stays a port for the scan interface and is listed as allowed.
* Four ports met logic with no buffer. A buffer now stands at every such
  port. Its first version left an output port's name on the driver's net,
  which sign-off read as three loops and three nets with two drivers, so the
  port now keeps its own net.
* The static drop peaked in the few M4 to M5 cuts on the first accumulator
  bank's pin bars. Wider M6 straps made it worse (0.434%), because the drop
  is below M5. M5 straps at half the pitch over the SRAMs brought it to
  0.29%.
* The denser grid moved the placement, and two of the SRAM clock buffers,
  standing at their SRAMs, then loaded a tree net with the whole wire up to
  the SRAM row (164 ps of slew against 150). Standing by the tree buffer
  instead made the SRAMs late, and setup fell to -75.5 ps. Halfway between,
  both hold.
* The gate simulation fails at the first clock edge from a random start;
  see below.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - static drop
     - hold buffers
     - cells
     - utilization
   * - tile-route-1 (7dc6ce9)
     - +49.7
     - +9.6
     - 0.42%
     - 751, 1.70% of area
     - 23,747
     - 51.4%
   * - tile-route-3 (a5d7746)
     - +22.1
     - +10.1
     - 0.29%
     - 2,035, 4.44% of area
     - 25,028
     - 52.2%

The whole sign-off of tile-route-3 (recorded in ``runs/signoff.csv``) passed
26 checks, among them timing, clocks (clock-pin slew 29.9 ps at typical, skew
35 ps), electrical, structure, IR drop (0.29%), routing, DRC, LVS,
equivalence, the RTL check, coverage, crossings, mutants and power
(87.1 mW). Only the gate simulation failed, from two of the three random
starts and from all ones, at an assertion of the sequencer at the first clock
edge:

.. code-block:: text

   FAIL  gatesim  fails from seed2, seed3, ones: mxu_sequencer.sv:496 a_landed_bound

The bench's reset pins started low at their declaration, so the reset
synchronizers' asynchronous clears saw no edge until the first clock edge,
and the sequencer's assertions were judged on random state. The pins now
start high and fall at time 0, and the gate simulation alone then passed all
22 items on the same layout (commit c8e9b87).

A second whole sign-off on the same layout with the bench fix (run
tile-route-3b, commit 47b4685) gave the tile's A0 verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack is sign-off's, with extracted parasitics; the hold-buffer figures are
the flow's. The SRAMs are not yet clocked early, as the specification asks:
they land between 7 ps ahead of and 20 ps behind the registers' mean at SS in
the first run. The top's views have not been rewritten from this tile.

.. image:: pictures/tile_routed_8col.png

Port budgets in the clock-tree stage
------------------------------------

The clock-tree stage's log of every tile build, release 1.0's included, held
one warning:

.. code-block:: text

   [WARNING STA-3438] set_output_delay: -min lies over -max; both count as given, which may flatter slacks, at ctl_parity_error[0] and 81 more

It comes from ``cts_post.tcl``, which reads the tile's SDC again so that the
port budgets count from the built tree's mean arrival. The stage starts from
the placement's SDC, whose port delays sit on the ideal clock edge. Our SDC
sets ``-max`` and ``-min`` on separate lines and measures the mean arrival
again for each line. Between the two lines each output held the new ``-max``,
counted from the reference register, beside the placement's ``-min``, and the
arrival measurement's timing update warned of that pair. The ``-min`` line
then replaced the old value, so the repair ran on a single pair. In a replay
of the stage on release 1.0's placement (``build/sta3438``, not committed),
the outputs' slacks just before the repair equal those of a single read of
the SDC on every port, at both corners.

.. list-table::
   :header-rows: 1

   * - output budget at the repair
     - worst hold at FF
     - worst hold at SS
     - worst setup at SS
     - STA-3438
   * - release 1.0's hook
     - 37.5 ps
     - 82.2 ps
     - 377.1 ps
     - yes
   * - hook clearing the port delays first
     - 37.5 ps
     - 82.2 ps
     - 377.1 ps
     - no
   * - the pair between the two lines, never repaired on
     - 171.8 ps
     - 301.2 ps
     - 377.1 ps
     -

The hook now removes every port delay before it reads the SDC again. The
replayed ``4_cts.odb`` and ``4_cts.sdc`` are bit-identical to release 1.0's and
the warning is gone. Routing and finishing were not run again on the change,
so an identical GDS is expected from the next whole build but not yet shown.
The warning is not a reliable sign of the mixed pair: with a timing report
between the two SDC lines the same state printed nothing, so the per-port
comparison above is what shows the budgets clean. The reference register is
chosen before the repair and kept by later stages, which shifts single ports
by up to 13 ps against a fresh read at that stage and by a uniform 0.4 ps on
the final layout.
