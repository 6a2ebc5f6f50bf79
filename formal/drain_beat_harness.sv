// The eight tiles' drains and the drain arbiter, checked for the rule that the requantizer proof
// takes as given: drain_valid stays high until its word is taken, and the four words of one
// output beat come in consecutive cycles.

module drain_beat_harness
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stimulus,
  output logic        legal,
  output logic        agree
);

  // Free inputs: each tile's drain start, the requantizer's ready and the positions of the layer
  logic [TILES-1:0]          start;
  logic                      drain_ready;
  logic [POSITION_WIDTH-1:0] positions_m1;

  assign {start, drain_ready, positions_m1} = stimulus[14:0];

  logic [TILES-1:0][63:0] dr_data;
  logic [TILES-1:0]       dr_valid;
  logic [TILES-1:0]       dr_ready;
  logic [TILES-1:0]       drain_idle;
  logic [63:0]            drain_word;
  logic                   drain_valid;
  logic [5:0]             drain_channel;
  logic                   drain_last;
  logic                   drain_done;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic bank_read [PAIRS];
    logic [POSITION_WIDTH-1:0] read_position;
    logic [DRAIN_WIDTH-1:0] bank_data [PAIRS];

    for (genvar k = 0; k < PAIRS; k++) begin : g_bank
      assign bank_data[k] = '0;
    end

    mxu_tile_drain u_drain (
      .clk, .rst_n, .start(start[t]), .last_position(positions_m1),
      .bank_read, .read_position, .bank_data,
      .dr_data(dr_data[t]), .dr_valid(dr_valid[t]), .dr_ready(dr_ready[t])
    );

    assign drain_idle[t] = !u_drain.active && u_drain.words == '0;
  end

  mxu_drain_arbiter u_arbiter (
    .core_clk(clk), .core_reset_n(rst_n), .cfg_positions_m1(positions_m1),
    .dr_data, .dr_valid, .dr_ready,
    .drain_word, .drain_valid, .drain_ready, .drain_channel, .drain_last, .drain_done
  );

  // What the sequencer and the tiles' control give, by reading: a tile's drain starts only once
  // its previous drain has handed over every word. The positions are free in every cycle.
`ifdef RESTART
  assign legal = 1'b1;
`else
  assign legal = (start & ~drain_idle) == '0;
`endif

  // The rule at the arbiter's output
  logic must_offer;

  beat_rule u_rule (.clk, .rst_n, .valid(drain_valid), .ready(drain_ready), .must_offer);

  assign agree = !(rst_n && must_offer && !drain_valid);

endmodule
