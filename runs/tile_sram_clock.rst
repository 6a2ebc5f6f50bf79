Tile with early SRAM clocks
===========================

Run tile-route-4 (commit 02f7efb) is the tile of tile-route-3b with the SRAMs
clocked early, as the specification's Clock trees section asks. In
tile-route-3b each SRAM had a buffer of its own, fed one level above its
nearest leaf buffer, and the long feed wires up to the macro row left the
SRAMs between 7 ps early and 32 ps late against the registers' mean. The hold
repair then padded the SRAM inputs, which need 50 ps of hold at equal
latency.

Now the SRAMs hang on the net ahead of the tree's first branch
(``clknet_0_core_clk``) through three buffers: a trunk buffer, one buffer for
each column pair (two weight banks and an accumulator bank), and one buffer
for each clock pin in the SRAM's own pin channel. The registers see four
buffers below the same net, so the SRAMs are one buffer ahead.

How early follows from the SRAM inputs' setup. With ideal clocks after
placement the worst register-to-SRAM input has 75.3 ps of setup slack (the
accumulator write data of ``g_pair[1]``, through the adder). We keep about
half of that for the launching registers' skew and for routing, which gives a
window of 20 to 40 ps early at SS. At FF the lead is about half, because the
wires don't speed up with the cells.

Each idea was judged at global route with the flow's own timing:

.. list-table::
   :header-rows: 1

   * - idea
     - SRAM offset at SS (ps)
     - setup SS (ps)
     - hold FF (ps)
     - hold buffers
   * - A0: one buffer per SRAM on a leaf-level net
     - -4.4 to +71.9
     - +9.8
     - +12.2
     - 2,037 (4.45%)
   * - tap on the branching net, buffer at the pin
     - -41.5 to -16.7
     - +29.0
     - +11.4
     - 381 (0.86%)
   * - as above, one buffer per clock pin
     - -46.2 to -26.1
     - +24.9
     - +12.1
     - 364 (0.80%)
   * - as above, with a trunk ahead of the branch (kept)
     - -24.4 to -22.0
     - +23.6
     - +12.1
     - 487 (1.06%)

The third idea put the west SRAMs more than 40 ps early, and its long SRAM
wires on the tree's branching net made the east registers 16 ps late. The
trunk buffer takes both away.

Results
-------

Sign-off's figures on the routed tile, before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-3b
     - tile-route-4
   * - setup at SS
     - +22.1 ps
     - +33.5 ps
   * - hold at FF
     - +10.1 ps
     - +10.6 ps
   * - clock skew, port skew
     - 34.6, 25.8 ps
     - 12.4, 7.0 ps
   * - SRAM clocks against the registers' mean, SS
     - +32 to -7 ps
     - -26.3 to -28.9 ps
   * - SRAM clocks against the registers' mean, FF
     - +40 to +6 ps
     - -12.2 to -14.3 ps
   * - hold buffers (flow's count)
     - 2,035, 4.44% of cell area
     - 487, 1.06%
   * - cells, cell area
     - 25,028, 3,610.2 um2
     - 23,501, 3,498.7 um2
   * - power
     - 87.1 mW
     - 86.8 mW

The first whole sign-off of this layout (``build/signoff/tile_run4``) passed
27 checks and failed only ``record``, because the cell area had moved more
than 2% from the figures of tile-route-3b in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       34 of 35 items passed, 0 s
           fail cell_area_um2: 3498.7, recorded as 3610.2 (within 72.2)

A second whole run with ``--record`` wrote this layout's figures.

``flow/mxu_tile/report_sram_clock.tcl`` lists every SRAM clock pin against
the registers' mean at one corner and fails on a late one;
``make tile-route-timing`` runs it at both corners. It was seen to fail on the
tile-route-3b database (12 of 16 pins late at SS, all 16 at FF). It does not
catch an SRAM that is too early, which only setup slack shows.

.. image:: pictures/tile_routed_early_sram.png
