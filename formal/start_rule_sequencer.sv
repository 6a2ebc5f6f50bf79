// The sequencer alone, checked for its half of the start rule: a drain command leaves for the
// spine only once drain_done has followed the one before, and it carries the position count.

module start_rule_sequencer
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] stimulus,
  output logic        legal,
  output logic        agree
);

  // Free inputs in every cycle, the layer shape included
  logic                      streams_enable;
  logic                      act_tvalid;
  logic                      act_tlast;
  logic [POSITION_WIDTH-1:0] cfg_positions_m1;
  logic [9:0]                cfg_sets_m1;
  logic [15:0]               cfg_tiles_m1;
  logic                      start_pending;
  logic                      set_landed;
  logic                      stream_ended;
  logic                      drain_done;
  logic                      tile_out_done;

  assign {streams_enable, act_tvalid, act_tlast, cfg_positions_m1, cfg_sets_m1, cfg_tiles_m1,
          start_pending, set_landed, stream_ended, drain_done, tile_out_done} = stimulus;

  logic                      issue_drain;
  logic [POSITION_WIDTH-1:0] issue_pos;

  mxu_sequencer u_sequencer (
    .core_clk(clk), .core_reset_n(rst_n), .streams_enable,
    .act_tdata('0), .act_tvalid, .act_tready(), .act_tlast,
    .cfg_positions_m1, .cfg_sets_m1, .cfg_tiles_m1, .start_pending,
    .launch(), .busy(), .layer_done(), .act_framing_error(), .wgt_length_error(),
    .set_landed, .stream_ended, .slot_freed(), .fence_open(), .drain_done, .tile_out_done,
    .issue_act(), .issue_valid(), .issue_swap(), .issue_reload(), .issue_slot(), .issue_pos,
    .issue_first(), .issue_drain
  );

  logic                      pending;
  logic [POSITION_WIDTH-1:0] positions_before;

  drain_command u_command (
    .clk, .rst_n, .command(issue_drain), .position(cfg_positions_m1), .drain_done,
    .start(), .start_position(), .in_flight(), .single(), .pending,
    .position_before(positions_before)
  );

  assign legal = 1'b1;

  assign agree = !(rst_n && issue_drain && (pending || issue_pos != positions_before));

endmodule
