// Spine stages 3 and 4, from the issue register to every tile's sp_ pins
module mxu_spine
  import mxu_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset_n,

  input  logic [ROWS*ACT_WIDTH-1:0]             issue_act,
  input  logic                                  issue_valid,
  input  logic                                  issue_swap,
  input  logic                                  issue_reload,
  input  logic [SLOT_WIDTH-1:0]                 issue_slot,
  input  logic [POSITION_WIDTH-1:0]             issue_pos,
  input  logic                                  issue_first,
  input  logic                                  issue_drain,

  output logic [TILES-1:0][ROWS*ACT_WIDTH-1:0]  sp_act,
  output logic [TILES-1:0]                      sp_valid,
  output logic [TILES-1:0]                      sp_swap,
  output logic [TILES-1:0]                      sp_reload,
  output logic [TILES-1:0][SLOT_WIDTH-1:0]      sp_slot,
  output logic [TILES-1:0][POSITION_WIDTH-1:0]  sp_pos,
  output logic [TILES-1:0]                      sp_first,
  output logic [TILES-1:0]                      sp_drain
);

  localparam int VECTOR_WIDTH = ROWS * ACT_WIDTH;
  localparam int TILE_ROWS = 2;
  localparam int ROW_TILES = TILES / TILE_ROWS;
  localparam int STAGES_AFTER_ISSUE = SPINE_LATENCY - 2;

  // Stage 3 data, one copy per tile row
  logic [TILE_ROWS-1:0][VECTOR_WIDTH-1:0]   row_act;
  logic [TILE_ROWS-1:0][SLOT_WIDTH-1:0]     row_slot;
  logic [TILE_ROWS-1:0][POSITION_WIDTH-1:0] row_pos;
  logic [TILE_ROWS-1:0]                     row_first;

  // Stage 3 controls, one copy per tile
  logic [TILES-1:0] fan_valid;
  logic [TILES-1:0] fan_swap;
  logic [TILES-1:0] fan_reload;
  logic [TILES-1:0] fan_drain;

  for (genvar r = 0; r < TILE_ROWS; r++) begin : g_row
    always_ff @(posedge core_clk) begin
      row_act[r]   <= issue_act;
      row_slot[r]  <= issue_slot;
      row_pos[r]   <= issue_pos;
      row_first[r] <= issue_first;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int R = t / ROW_TILES;

    // Controls, stages 3 and 4
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        fan_valid[t]  <= 1'b0;
        fan_swap[t]   <= 1'b0;
        fan_reload[t] <= 1'b0;
        fan_drain[t]  <= 1'b0;
        sp_valid[t]   <= 1'b0;
        sp_swap[t]    <= 1'b0;
        sp_reload[t]  <= 1'b0;
        sp_drain[t]   <= 1'b0;
      end else begin
        fan_valid[t]  <= issue_valid;
        fan_swap[t]   <= issue_swap;
        fan_reload[t] <= issue_reload;
        fan_drain[t]  <= issue_drain;
        sp_valid[t]   <= fan_valid[t];
        sp_swap[t]    <= fan_swap[t];
        sp_reload[t]  <= fan_reload[t];
        sp_drain[t]   <= fan_drain[t];
      end
    end

    // Data, stage 4
    always_ff @(posedge core_clk) begin
      sp_act[t]   <= row_act[R];
      sp_slot[t]  <= row_slot[R];
      sp_pos[t]   <= row_pos[R];
      sp_first[t] <= row_first[R];
    end

    // Equal latency for every tile
    a_valid_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      sp_valid[t] == $past(issue_valid, STAGES_AFTER_ISSUE));
    a_swap_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      sp_swap[t] == $past(issue_swap, STAGES_AFTER_ISSUE));
    a_reload_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      sp_reload[t] == $past(issue_reload, STAGES_AFTER_ISSUE));
    a_drain_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      sp_drain[t] == $past(issue_drain, STAGES_AFTER_ISSUE));
    a_act_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !sp_valid[t] || (sp_act[t] == $past(issue_act, STAGES_AFTER_ISSUE)));
    a_slot_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !sp_reload[t] || (sp_slot[t] == $past(issue_slot, STAGES_AFTER_ISSUE)));
    a_pos_latency : assert property (@(posedge core_clk) disable iff (!core_reset_n)
      !(sp_valid[t] || sp_drain[t]) || (sp_pos[t] == $past(issue_pos, STAGES_AFTER_ISSUE)));
  end

endmodule
