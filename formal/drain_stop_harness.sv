// The drain arbiter and the requantizer, checked for where out_tready can stop the arbiter: only
// between two tiles' words of a position, never inside one tile's four.

module drain_stop_harness
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] stimulus,
  output logic        legal,
  output logic        agree
);

  // Free inputs: the tiles' drain valids, out_tready and the positions of the layer
  logic [TILES-1:0]          dr_valid;
  logic                      out_tready;
  logic [POSITION_WIDTH-1:0] positions_m1;
  logic                      hold_off;

  assign {hold_off, dr_valid, out_tready, positions_m1} = stimulus;

  logic [TILES-1:0][63:0]       dr_data;
  logic [TILES-1:0]             dr_ready;
  logic [63:0]                  drain_word;
  logic                         drain_valid;
  logic                         drain_ready;
  logic                         arbiter_ready;
  logic                         offered;
  logic [5:0]                   drain_channel;
  logic                         drain_last;
  logic                         drain_done;
  logic [63:0]                  out_tdata;
  logic                         out_tvalid;
  logic                         out_tlast;
  logic                         tile_out_done;

  assign dr_data = '0;

  // A second holder of the arbiter's ready, which must make the proof fail
`ifdef SECOND_HOLDER
  assign arbiter_ready = drain_ready && !hold_off;
  assign offered       = drain_valid && !hold_off;
`else
  assign arbiter_ready = drain_ready;
  assign offered       = drain_valid;
`endif

  mxu_drain_arbiter u_arbiter (
    .core_clk(clk), .core_reset_n(rst_n), .cfg_positions_m1(positions_m1),
    .dr_data, .dr_valid, .dr_ready,
    .drain_word, .drain_valid, .drain_ready(arbiter_ready), .drain_channel, .drain_last, .drain_done
  );

  mxu_requantizer u_requantizer (
    .core_clk(clk), .core_reset_n(rst_n), .core_rst_n(rst_n),
    .cfg_shift(5'd0), .cfg_relu(1'b0), .cfg_scale('0),
    .drain_word, .drain_valid(offered),
    .drain_ready, .drain_channel, .drain_last,
    .out_tdata, .out_tvalid, .out_tready, .out_tlast, .tile_out_done
  );

  assign legal = 1'b1;
  assign agree = !(rst_n && !arbiter_ready && u_arbiter.word != '0);

endmodule

// The lanes carry data alone, so the proof takes them as zero.
module mxu_requant_lane (
  input  logic        core_clk,
  input  logic [4:0]  stage_load,
  input  logic [27:0] sum,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic        relu,
  output logic [7:0]  result
);
  assign result = '0;
endmodule
