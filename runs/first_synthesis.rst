First synthesis of the tile and the column count
================================================

The first synthesis of ``mxu_tile`` ran at six columns (commit b3ee7c9) with
the project's synthesis script, the SS libraries and a 1,000 ps clock with
30 ps of uncertainty and a 5% late derate.

.. list-table::
   :header-rows: 1

   * - columns
     - cells
     - registers
     - clock gates
     - macros
   * - 6 (synthesized)
     - 15,282
     - 3,602
     - 6
     - 9

The plan sizes a tile at 26,000 cells and accepts four to eight columns. The
PEs, decoders, weight banks and accumulators all scale with the columns, so
eight columns give about 15,282 x 8 / 6, some 20,400 cells, and come nearest
to 26,000. Seven columns would split a column pair. We therefore set
``COLUMNS`` to 8. The tile then stays about a fifth below 26,000 cells, with
its function unchanged and no logic added to reach a size.

Synthesis estimated that the six-column tile meets the 1,000 ps clock with no
slack to spare. Its latest path runs from an activation register through the
multiplier into the product register. Nothing but the four unused swap
outputs of the last column was removed.
