// The eight tiles' drains with zero bank data, and the drain arbiter behind them

module drain_tiles
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [TILES-1:0]          start,
  input  logic [POSITION_WIDTH-1:0] positions_m1,
  input  logic                      drain_ready,
  output logic                      drain_valid,
  output logic                      drain_last,
  output logic                      drain_done,
  output logic [TILES-1:0]          drain_idle
);

  logic [TILES-1:0][63:0] dr_data;
  logic [TILES-1:0]       dr_valid;
  logic [TILES-1:0]       dr_ready;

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
    .drain_word(), .drain_valid, .drain_ready, .drain_channel(), .drain_last, .drain_done
  );

endmodule
