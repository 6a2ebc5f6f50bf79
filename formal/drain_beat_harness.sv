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

  logic [TILES-1:0] drain_idle;
  logic             drain_valid;

  drain_tiles u_tiles (
    .clk, .rst_n, .start, .positions_m1, .drain_ready, .drain_valid, .drain_last(),
    .drain_done(), .drain_idle
  );

  // The start rule, which the start_rule proofs give: a tile's drain starts only once its
  // previous drain has handed over every word. The positions are free in every cycle.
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
