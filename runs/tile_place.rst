Tile through placement
======================

The tile was taken from the RTL through synthesis, floorplan, scan swap,
global placement, chain stitching, repair and detailed placement at 1.0 GHz
at SS, first at six columns and then at eight. Clocks are ideal until the
tree is built, so only setup is judged here.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - core (um)
     - utilization
     - cells placed
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - tile-6col-place
     - 6
     - 137.70 x 81.00
     - 50.2%
     - 17,911
     - +63.2
     - 0
     - 3.8%
   * - tile-8col-place
     - 8
     - 156.06 x 91.80
     - 51%
     - 22,937
     - +56.0
     - 0
     - 4.5%

At both sizes the worst paths are the PE's 18-bit sum, from the product
register through a chain of full adders into ``sum_out``:

.. code-block:: text

   Startpoint: g_row[2].g_pe[1].u_pe.product[0]$_DFF_P_
   Endpoint: g_row[2].g_pe[1].u_pe.sum_out[17]$_DFF_P_
                                 56.0   slack (MET)

The PE multiply (activation register into the product register) follows at
+67 ps and up, and the accumulator's read-add-write (register file read data
through the 28-bit adder into its write port) at +76 ps at eight columns,
after the write moved one cycle earlier to keep the tile latency at 16.

The six-column run used the stock strap pitch first, which gave 1.7% and
2.1% of static drop on VDD and VSS against the tile's 0.4% share. M5 straps
every 1.35 um and M6 every 2.7 um brought it to 0.25% and 0.26%. Those are
the flow's own estimates with default activity and the plan's SRAM powers,
not sign-off's figures.

Not yet run: clock tree, hold, routing, the sign-off checks, and IR drop from
sign-off.

.. image:: pictures/tile_placed_8col.png
