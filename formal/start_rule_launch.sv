// The sequencer and the layer registers, checked for the held position count that
// start_rule_drains takes as given: the active count changes only while no output tile is
// outstanding, that is while every drain command has had its tile_out_done.

module start_rule_launch
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [59:0] stimulus,
  output logic        legal,
  output logic        agree
);

  // Free inputs in every cycle: the bus, the streams and the strip's replies
  logic        bus_access;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [3:0]  bus_strobe;
  logic        streams_enable;
  logic        act_tvalid;
  logic        act_tlast;
  logic        set_landed;
  logic        stream_ended;
  logic        drain_done;
  logic        tile_out_done;

  assign {bus_access, bus_write, bus_address, bus_write_data, bus_strobe, streams_enable,
          act_tvalid, act_tlast, set_landed, stream_ended, drain_done, tile_out_done} = stimulus;

  logic                      launch;
  logic                      busy;
  logic                      layer_done;
  logic                      start_pending;
  logic [POSITION_WIDTH-1:0] cfg_positions_m1;
  logic [9:0]                cfg_sets_m1;
  logic [15:0]               cfg_tiles_m1;
  logic                      issue_drain;

  mxu_registers u_registers (
    .core_clk(clk), .core_reset_n(rst_n), .scan_en(1'b0),
    .bus_access, .bus_write, .bus_address, .bus_write_data, .bus_strobe,
    .bus_read_data(), .bus_error(),
    .launch, .busy, .layer_done, .act_framing_error(1'b0), .wgt_format_error(1'b0),
    .wgt_length_error(1'b0), .parity_error('0), .parity_clear(), .start_pending,
    .cfg_positions_m1, .cfg_sets_m1, .cfg_tiles_m1, .cfg_shift(), .cfg_relu(), .cfg_scale()
  );

  mxu_sequencer u_sequencer (
    .core_clk(clk), .core_reset_n(rst_n), .streams_enable,
    .act_tdata('0), .act_tvalid, .act_tready(), .act_tlast,
    .cfg_positions_m1, .cfg_sets_m1, .cfg_tiles_m1, .start_pending,
    .launch, .busy, .layer_done, .act_framing_error(), .wgt_length_error(),
    .set_landed, .stream_ended, .slot_freed(), .fence_open(), .drain_done, .tile_out_done,
    .issue_act(), .issue_valid(), .issue_swap(), .issue_reload(), .issue_slot(), .issue_pos(),
    .issue_first(), .issue_drain
  );

  // Output tiles outstanding: drain commands less tile_out_done pulses
  logic [16:0]               outstanding;
  logic [POSITION_WIDTH-1:0] positions_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 17'(issue_drain) - 17'(tile_out_done);
    end
    positions_before <= cfg_positions_m1;
  end

  // What start_rule_drains proves of the requantizer: an output tile is done only once drained
  assign legal = !rst_n || !tile_out_done || outstanding != '0;

  // Counts of the layer, which make the rule inductive
  logic [2:0]  state;
  logic [15:0] tile_index;
  logic [15:0] tiles_m1;
  logic [15:0] out_count;
  logic        out_done;
  logic        in_layer;
  logic [16:0] issued;
  logic [16:0] finished;

  assign state = u_sequencer.state;
  assign tile_index = u_sequencer.tile_index;
  assign tiles_m1 = u_sequencer.tiles_m2 + 16'd1;
  assign out_count = u_sequencer.out_count;
  assign out_done = u_sequencer.out_done;
  assign in_layer = busy && state != 3'd1 && state != 3'd2;
  assign issued = 17'(tile_index) + 17'(state == 3'd0) - 17'(issue_drain);
  assign finished = 17'(out_count) + 17'(out_done);

  logic layer_holds;

  assign layer_holds = state <= 3'd5
    && (busy || (state == 3'd0 && outstanding == '0 && !issue_drain && !out_done && !launch))
    && (!busy || state != 3'd0 || u_sequencer.tile_last)
    && (!issue_drain || state == 3'd4 || state == 3'd0)
    && (!(state == 3'd1 || state == 3'd2) || (outstanding == '0 && !out_done && !issue_drain))
    && (!in_layer
        || (finished <= issued && outstanding == issued - finished
            && tile_index <= tiles_m1
            && u_sequencer.tile_last == (tile_index == tiles_m1)
            && u_sequencer.tile_penult == (tile_index + 16'd1 == tiles_m1)
            && out_count <= tiles_m1
            && u_sequencer.out_last == (out_count == tiles_m1)));

`ifdef RULE_ONLY
  assign agree = !rst_n
                 || cfg_positions_m1 == positions_before || (outstanding == '0 && !issue_drain);
`else
  assign agree = !rst_n
                 || ((cfg_positions_m1 == positions_before || (outstanding == '0 && !issue_drain))
                     && layer_holds);
`endif

endmodule
