// Sizes and pipeline constants shared by the tile and the cluster

package mxu_pkg;

  // Array and cluster
  localparam int ROWS = 4;
  localparam int COLUMNS = 8;
  localparam int TILES = 8;
  localparam int PAIRS = COLUMNS / 2;

  // Data widths
  localparam int ACT_WIDTH = 8;
  localparam int WEIGHT_WIDTH = 8;
  localparam int PRODUCT_WIDTH = 16;
  localparam int SUM_WIDTH = 18;
  localparam int ACC_WIDTH = 28;
  localparam int DRAIN_WIDTH = 64;
  localparam int GROUP_WIDTH = ROWS * WEIGHT_WIDTH;

  // Memories and addresses
  localparam int SLOT_WIDTH = 8;
  localparam int POSITION_WIDTH = 6;
  localparam int COLUMN_WIDTH = 3;
  localparam int DICT_ENTRIES = 16;

  // Pipeline
  // PE(r, c) takes a vector into its activation register 2 + r + c cycles after the input
  // register, and pair k reads its accumulator entry 7 + 2k cycles after it.
  localparam int ARRAY_ENTRY = 2;
  localparam int PAIR_READ_STAGE = ARRAY_ENTRY + ROWS + 1;
  localparam int LAST_READ_STAGE = PAIR_READ_STAGE + 2 * (PAIRS - 1);

  // Edges from the one that samples the tile pins to the one that writes the last pair's
  // accumulator entry, both counted. The entry is written at the end of the cycle after
  // its read is presented.
  localparam int TILE_LATENCY = LAST_READ_STAGE + 3;

  // Cluster pins to every tile's sp_ pins
  localparam int SPINE_LATENCY = 4;

endpackage
