Cluster top through routing and its first whole sign-off
========================================================

The top was taken from placement to GDS on tile views written from the
routed tile (one corner a session, read with the tile's extracted parasitics,
from an SDC without ``set_driving_cell``). Its GDS holds the tile's GDS in
each of the eight places.

Scan
----

After the floorplan every flop of the top but the four reset-synchronizer
flops becomes a mux-scan flop (5,210). After global placement each of the four
chains gets the top's own segment of about 1,300 flops ahead of tile 0, cut
from the strip in bands that run east and back west, so that both ends lie by
the scan pins and tile 0. Chain 0 starts with the 90 APB flops. A lockup latch
(DLLx1, transparent while its clock is low) stands at the change from
``apb_clk`` to ``core_clk`` and in front of each tile that a chain enters from
outside, 33 in all. The chains are 10,046 to 10,055 flops long, and the
flush simulation shifts a random pattern through all four on the routed
netlist (``make cluster-scan-flush``).

Clock tree
----------

The core tree starts at the west clock pin. In shift mode the tester drives
``apb_clk`` and ``core_clk`` in phase, but the APB tree (90 sinks) came out
300 ps earlier than the core tree, and every path from the APB registers into
the core missed hold in shift mode by up to 171 ps. After the tree a chain of
13 buffers at the ``apb_clk`` pin delays the APB tree to the core tree's mean
arrival, and the flow keeps hold between the two clocks, so its repair covers
shift mode too.

Unbounded, the tree builder spent about 260 ps of skew among the top's
registers on timing, and the hold repair paid for it with 1,720 buffers at the
tree. ``-max_skew 75`` gave 1,034 on the same placement, and 1,207 on the
final one. In cluster-route-2 the tile clock pins arrive 303 to 338 ps after
the pin, against a register mean of 502 ps at SS. A tile's registers have
their mean 197 ps behind its clock pin, so they see the clock 0 to 33 ps
after the top's registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup SS (ps)
     - hold FF (ps)
     - router DRC
     - sign-off
   * - cluster-route-1
     - f8f4dfd
     - first route, tile of 19:10
     - +0.0 (latch borrowing)
     - +8.4 (flow)
     - 0
     - partial run: structure, crossings, equiv and rtl fail
   * - cluster-route-2
     - 4f9cf6c
     - RTL fixes, stream rows, skew bound, tile-route-4 views
     - +0.9 (flat, flow parasitics)
     - +10.6 (flat)
     - 0
     - see below

The partial sign-off of cluster-route-1 (``--only
logic,layout,timing,gatesim,lvs``) passed slack (42 items), clocks,
electrical, LVS and placement, and failed four checks:

.. code-block:: text

   FAIL  structure  fail unread_input: 6 unread inputs not listed: apb_pwdata[26], ...
   FAIL  crossings  fail unlisted/func: 3916 crossings with no [[crossing]] entry: u_apb_crossing.acknowledge ...
                    fail reset/core_rst_n: core_rst_n reaches u_registers.g_scale[0].u_staging_gate.u_icg.ENA,
                    which is no flip-flop, ... and 2664 more
   FAIL  equiv      fail macros: 32 of 880 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...
   FAIL  rtl        the same 32 macro inputs; 128 registers of the requantizer undecided

The causes and fixes:

- No writable register has a field above bit 25, so synthesis drops those
  bits of the APB write holding register. They are now listed as unread
  inputs, with that reason.
- The APB crossing's request, acknowledge and core-alive flag pass through
  two-stage synchronizers, and its holding registers are read only under the
  synchronized request or acknowledge. They are now listed as synchronizer
  and qualified crossings.
- Synthesis built the reset synchronizer's test-mode choice
  (``test_mode ? rst_in_n : stages[1]``) as an OA222 with the consensus term
  ``rst_in_n & stages[1]``, which keeps the output known when the select is
  unknown. With ``test_mode`` held at 0 the raw pin still reached every
  register past the synchronizer. The two arms are now kept wires, and the
  raw pin reaches only the synchronizer and the three handshake gates.
- The layout puts the top's own segment and the lockup latches in front of
  each tile's chain input, which the RTL joins directly, so 32 tile inputs
  differed in functional mode. Each chain entry into a tile is now gated by
  ``scan_en`` in the RTL, and the stitch puts the segment and the latch ahead
  of that gate.

The B0 dry run on cluster-route-1 found 46 stream input pins and their first
cells over 100 ps. The stream pins sit at the south edge, and the first
buffer stood 96 um away in the strip, because the stream channel had no rows.
Rows in the southern half of the stream channel now hold those buffers by the
pins, and none is over 100 ps. The first try put rows down to the die edge,
and the vias from their rails to the M7 straps left 13 router violations next
to the pins; the rows now start 2.16 um up, with none.

Figures of cluster-route-2
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die and core
     - 669.06 x 334.53 um
     - floorplan
   * - cells
     - 34,786 (19,100 synthesized)
     - ``make cluster-targets``
   * - standard-cell area
     - 4,573 um2
     - ``make cluster-targets``
   * - utilization, cells and tiles over the core
     - 55.2%
     - ``make cluster-targets``
   * - SLVT share
     - 10.3%
     - ``make cluster-targets``
   * - hold buffers
     - 3,558 cells, 6.55% of the cell area
     - ``make cluster-targets``
   * - clock-pin slew, worst
     - 75.5 ps at SS, 65.3 ps at FF
     - ``make cluster-clock-slew``
   * - flat timing, func, SS
     - setup +0.9 ps, hold +27.1 ps; boundary setup +55.6 ps
     - ``make flat-timing``
   * - flat timing, func, FF
     - hold +10.6 ps; boundary hold +17.4 ps
     - ``make flat-timing``

The flat setup figure of +0.9 ps is at the requantizer's multiply, where
synthesis already had only 1 ps to spare. Most hold buffers stand at the
register file's scan inputs (1,776) and data inputs (886), where neighbours in
a chain or a staging copy hang on different clock gates. A stitch that keeps
each clock gate's flops together would need fewer.

.. image:: pictures/cluster_routed.png
