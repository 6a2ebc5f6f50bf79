// The spine and every tile's control, checked for the delay of a drain command: each tile's drain
// starts a fixed number of cycles after the command leaves the issue register, and with the
// position count that the command carried.

module start_rule_delay
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] stimulus,
  output logic        legal,
  output logic        agree
);

  // Free issue register, all but the vector, which reaches no drain signal
  logic                      issue_valid;
  logic                      issue_swap;
  logic                      issue_reload;
  logic [SLOT_WIDTH-1:0]     issue_slot;
  logic [POSITION_WIDTH-1:0] issue_pos;
  logic                      issue_first;
  logic                      issue_drain;

  assign {issue_valid, issue_swap, issue_reload, issue_slot, issue_pos, issue_first,
          issue_drain} = stimulus;

  logic [TILES-1:0][ROWS*ACT_WIDTH-1:0] sp_act;
  logic [TILES-1:0]                     sp_valid;
  logic [TILES-1:0]                     sp_swap;
  logic [TILES-1:0]                     sp_reload;
  logic [TILES-1:0][SLOT_WIDTH-1:0]     sp_slot;
  logic [TILES-1:0][POSITION_WIDTH-1:0] sp_pos;
  logic [TILES-1:0]                     sp_first;
  logic [TILES-1:0]                     sp_drain;

  mxu_spine u_spine (
    .core_clk(clk), .core_reset_n(rst_n),
    .issue_act('0), .issue_valid, .issue_swap, .issue_reload, .issue_slot, .issue_pos,
    .issue_first, .issue_drain,
    .sp_act, .sp_valid, .sp_swap, .sp_reload, .sp_slot, .sp_pos, .sp_first, .sp_drain
  );

  logic [TILES-1:0]                     drain_start;
  logic [TILES-1:0][POSITION_WIDTH-1:0] drain_last_position;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [ACT_WIDTH-1:0]      row_act [ROWS];
    logic                      row_swap [ROWS];
    logic                      bank_read [COLUMNS];
    logic [SLOT_WIDTH-1:0]     bank_slot [COLUMNS];
    logic                      pair_valid [PAIRS];
    logic                      pair_first [PAIRS];
    logic [POSITION_WIDTH-1:0] pair_position [PAIRS];

    mxu_tile_control u_control (
      .clk, .rst_n,
      .sp_act(sp_act[t]), .sp_valid(sp_valid[t]), .sp_swap(sp_swap[t]),
      .sp_reload(sp_reload[t]), .sp_slot(sp_slot[t]), .sp_pos(sp_pos[t]),
      .sp_first(sp_first[t]), .sp_drain(sp_drain[t]), .ctl_parity_clear(1'b0),
      .row_act, .row_swap, .bank_read, .bank_slot, .pair_valid, .pair_first, .pair_position,
      .drain_start(drain_start[t]), .drain_last_position(drain_last_position[t]),
      .parity_clear()
    );
  end

  // Reference delay line, cleared by the same reset
  logic                      start;
  logic [POSITION_WIDTH-1:0] start_position;

  drain_command u_command (
    .clk, .rst_n, .command(issue_drain), .position(issue_pos), .drain_done(1'b0),
    .start, .start_position, .in_flight(), .single(), .pending(), .position_before()
  );

  logic [TILES-1:0] tile_agrees;

  for (genvar t = 0; t < TILES; t++) begin : g_check
    assign tile_agrees[t] = drain_start[t] == start
                            && (!drain_start[t] || drain_last_position[t] == start_position);
  end

  assign legal = 1'b1;

  assign agree = !rst_n || &tile_agrees;

endmodule
