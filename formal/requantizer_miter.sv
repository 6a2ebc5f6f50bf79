// Original and mutated requantizer, fed the same drain words and out_tready

module requantizer_miter
  import mxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] stimulus,
  output logic       legal,
  output logic       agree
);

  // Free inputs. The words, scales and settings reach only the lanes' data, which both copies
  // compute alike from the same stage loads, so they are held at zero.
  logic drain_valid;
  logic drain_last;
  logic out_tready;
  logic core_rst_n;

  assign {drain_valid, drain_last, out_tready, core_rst_n} = stimulus;

  logic       drain_ready [2];
  logic       out_tvalid [2];
  logic       out_tlast [2];
  logic       tile_out_done [2];
  logic [63:0] out_tdata [2];

  mxu_requantizer u_original (
    .core_clk(clk), .core_reset_n(rst_n), .core_rst_n,
    .cfg_shift('0), .cfg_relu(1'b0), .cfg_scale('0),
    .drain_word('0), .drain_valid, .drain_ready(drain_ready[0]), .drain_channel('0), .drain_last,
    .out_tdata(out_tdata[0]), .out_tvalid(out_tvalid[0]), .out_tready, .out_tlast(out_tlast[0]),
    .tile_out_done(tile_out_done[0])
  );

  mxu_requantizer_mutant u_mutant (
    .core_clk(clk), .core_reset_n(rst_n), .core_rst_n,
    .cfg_shift('0), .cfg_relu(1'b0), .cfg_scale('0),
    .drain_word('0), .drain_valid, .drain_ready(drain_ready[1]), .drain_channel('0), .drain_last,
    .out_tdata(out_tdata[1]), .out_tvalid(out_tvalid[1]), .out_tready, .out_tlast(out_tlast[1]),
    .tile_out_done(tile_out_done[1])
  );

  // The beat rule on the inputs, which drain_beat proves of the tiles' drains and the arbiter
  logic must_offer;

  beat_rule u_rule (.clk, .rst_n, .valid(drain_valid), .ready(drain_ready[0]), .must_offer);

`ifdef BEAT_WORDS_TOGETHER
  assign legal = !(rst_n && must_offer && !drain_valid);
`else
  assign legal = 1'b1;
`endif

  // Every stage's valid bit and load, and every output but the data, which follows from the loads
  assign agree = u_original.stage_valid == u_mutant.stage_valid
                 && u_original.stage_load == u_mutant.stage_load
                 && u_original.stage_last == u_mutant.stage_last
                 && drain_ready[0] == drain_ready[1]
                 && out_tvalid[0] == out_tvalid[1]
                 && out_tlast[0] == out_tlast[1]
                 && tile_out_done[0] == tile_out_done[1];

endmodule
