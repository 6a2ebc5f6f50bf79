Cluster top through placement
=============================

The top was synthesized with the eight tiles as black boxes, floorplanned
with the tiles in two rows of four (the south row mirrored) around a central
strip, and placed. The tile views were written from the placed tile, one
corner a session and without a driving cell, so every figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - die (um)
     - constraints
     - WNS (ps)
     - TNS (ps)
   * - cluster-6col-place
     - 6
     - 595.62 x 297.81
     - func
     - +11.5
     - 0
   * - cluster-8col-place
     - 8
     - 669.06 x 334.53
     - func
     - -110.0
     - -317.2
   * - cluster-8col-place
     - 8
     - 669.06 x 334.53
     - flow (scan pins free)
     - -171.5
     - -635.1

At eight columns the three failing endpoints in func are the stream
handshake outputs, which are gated by the raw ``core_rst_n`` pin so that no
transfer completes once the pin falls:

.. code-block:: text

   max_delay/setup group path delay
   out_tvalid (output)                   600.00  710.00 -110.00 (VIOLATED)
   act_tready (output)                   600.00  707.11 -107.11 (VIOLATED)
   wgt_tready (output)                   550.00  650.08 -100.08 (VIOLATED)

The reset pin sits on the west edge, as the plan wants, and the stream pins at
the middle of the south edge, some 350 um away. The placer left a chain of
small buffers on that net. The bound is one core period less the output
budget (400 or 450 ps). The fix for the next run is to give the reset net a
buffered trunk on the upper layers along the strip, and to let setup repair
run on it, since no setup repair ran at placement.

In the flow's own constraints, where ``scan_en`` is left free so that the
shift paths get hold repair later, ``scan_en`` into the tiles misses the
tiles' 1 GHz input budget. In shift mode it has 6.7 ns of slack.

Not yet run: scan swap and stitching of the top's own flops, clock tree,
routing, IR drop and sign-off.

.. image:: pictures/cluster_placed_8col.png
