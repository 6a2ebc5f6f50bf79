// Tile: a ROWS x COLUMNS weight-stationary array with its weight banks, decoders, accumulator
// banks and drain. Activations enter at the west and move east a column a cycle, partial sums
// move down a row a cycle, and each column pair adds its two sums into its accumulator bank.
// New weights are read and decoded a set ahead and follow the swap wave down each column.

module mxu_tile
  import mxu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out,

  input  logic                      ctl_parity_clear,
  output logic [COLUMNS-1:0]        ctl_parity_error,

  input  logic [ROWS*ACT_WIDTH-1:0] sp_act,
  input  logic                      sp_valid,
  input  logic                      sp_swap,
  input  logic                      sp_reload,
  input  logic [SLOT_WIDTH-1:0]     sp_slot,
  input  logic [POSITION_WIDTH-1:0] sp_pos,
  input  logic                      sp_first,
  input  logic                      sp_drain,

  input  logic                      wb_valid,
  input  logic                      wb_dict,
  input  logic [COLUMN_WIDTH-1:0]   wb_column,
  input  logic [SLOT_WIDTH-1:0]     wb_addr,
  input  logic [GROUP_WIDTH-1:0]    wb_data,
  output logic                      wb_credit,

  output logic [DRAIN_WIDTH-1:0]    dr_data,
  output logic                      dr_valid,
  input  logic                      dr_ready
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Scan chains are stitched after synthesis, and the tile has no reset synchronizer for
  // test_mode to bypass.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Tile control
  logic [ACT_WIDTH-1:0]      row_act [ROWS];
  logic                      row_swap [ROWS];
  logic                      bank_read [COLUMNS];
  logic [SLOT_WIDTH-1:0]     bank_slot [COLUMNS];
  logic                      pair_valid [PAIRS];
  logic                      pair_first [PAIRS];
  logic [POSITION_WIDTH-1:0] pair_position [PAIRS];
  logic                      drain_start;
  logic [POSITION_WIDTH-1:0] drain_last_position;
  logic                      parity_clear;

  mxu_tile_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sp_act              (sp_act),
    .sp_valid            (sp_valid),
    .sp_swap             (sp_swap),
    .sp_reload           (sp_reload),
    .sp_slot             (sp_slot),
    .sp_pos              (sp_pos),
    .sp_first            (sp_first),
    .sp_drain            (sp_drain),
    .ctl_parity_clear    (ctl_parity_clear),
    .row_act             (row_act),
    .row_swap            (row_swap),
    .bank_read           (bank_read),
    .bank_slot           (bank_slot),
    .pair_valid          (pair_valid),
    .pair_first          (pair_first),
    .pair_position       (pair_position),
    .drain_start         (drain_start),
    .drain_last_position (drain_last_position),
    .parity_clear        (parity_clear)
  );

  // Write buffer
  logic                   bank_write [COLUMNS];
  logic                   dict_write [COLUMNS];
  logic [SLOT_WIDTH-1:0]  write_address;
  logic [GROUP_WIDTH-1:0] write_data;

  mxu_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .wb_valid      (wb_valid),
    .wb_dict       (wb_dict),
    .wb_column     (wb_column),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_credit     (wb_credit),
    .bank_read     (bank_read),
    .bank_write    (bank_write),
    .dict_write    (dict_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Columns
  // Stage r of a column's weight relay holds the bytes of rows r to 3, with row r in the low
  // byte, one cycle behind stage r - 1. Stage 0 is the decoder's group register.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [GROUP_WIDTH-1:0] group;
    logic                   group_load;

    mxu_column_decoder u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read          (bank_read[c]),
      .read_slot     (bank_slot[c]),
      .write         (bank_write[c]),
      .write_address (write_address),
      .write_data    (write_data),
      .dict_write    (dict_write[c]),
      .group         (group),
      .group_load    (group_load),
      .parity_clear  (parity_clear),
      .parity_error  (ctl_parity_error[c])
    );

    for (genvar r = 0; r < ROWS; r++) begin : g_stage
      logic [WEIGHT_WIDTH*(ROWS-r)-1:0] weights;
      logic                             load;

      if (r == 0) begin : g_head
        assign weights = group;
        assign load = group_load;
      end else begin : g_next
        always_ff @(posedge clk) begin
          weights <= g_stage[r-1].weights[WEIGHT_WIDTH*(ROWS-r+1)-1:WEIGHT_WIDTH];
        end

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            load <= 1'b0;
          end else begin
            load <= g_stage[r-1].load;
          end
        end
      end
    end
  end

  // PE array
  logic [ACT_WIDTH-1:0] act [ROWS][COLUMNS+1];
  logic                 swap [ROWS][COLUMNS+1];
  logic [SUM_WIDTH-1:0] sum [ROWS+1][COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_top_sum
    assign sum[0][c] = '0;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign act[r][0] = row_act[r];
    assign swap[r][0] = row_swap[r];

    for (genvar c = 0; c < COLUMNS; c++) begin : g_pe
      mxu_pe u_pe (
        .clk       (clk),
        .rst_n     (rst_n),
        .act_in    (act[r][c]),
        .swap_in   (swap[r][c]),
        .act_out   (act[r][c+1]),
        .swap_out  (swap[r][c+1]),
        .weight_in (g_column[c].g_stage[r].weights[WEIGHT_WIDTH-1:0]),
        .load      (g_column[c].g_stage[r].load),
        .sum_in    (sum[r][c]),
        .sum_out   (sum[r+1][c])
      );
    end
  end

  // Accumulator banks
  logic                      drain_read [PAIRS];
  logic [POSITION_WIDTH-1:0] drain_position;
  logic [DRAIN_WIDTH-1:0]    acc_data [PAIRS];

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    mxu_acc_bank u_acc (
      .clk            (clk),
      .rst_n          (rst_n),
      .even_sum       (sum[ROWS][2*k]),
      .odd_sum        (sum[ROWS][2*k+1]),
      .valid          (pair_valid[k]),
      .first          (pair_first[k]),
      .position       (pair_position[k]),
      .drain_read     (drain_read[k]),
      .drain_position (drain_position),
      .read_data      (acc_data[k])
    );
  end

  // Drain
  mxu_tile_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (drain_start),
    .last_position (drain_last_position),
    .bank_read     (drain_read),
    .read_position (drain_position),
    .bank_data     (acc_data),
    .dr_data       (dr_data),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready)
  );

  // Drain against the next output tile
  for (genvar k = 0; k < PAIRS; k++) begin : g_drain_check
    no_loop_during_drain: assert property (@(posedge clk) disable iff (!rst_n)
                                           !(u_drain.active && pair_valid[k]))
      else $error("accumulator written while its tile drains");
  end

  // Latency
  // A vector sampled at the pins on one edge is written by the last pair TILE_LATENCY - 1
  // edges later, and the entry holds the new sum from the cycle after that write.
  /* verilator lint_off TICKCOUNT */
  tile_latency: assert property (@(posedge clk) disable iff (!rst_n)
                                 $past(rst_n, TILE_LATENCY - 1)
                                 |-> g_pair[PAIRS-1].u_acc.write_valid == $past(sp_valid, TILE_LATENCY - 1)
                                     && (!g_pair[PAIRS-1].u_acc.write_valid
                                         || g_pair[PAIRS-1].u_acc.write_position
                                            == $past(sp_pos, TILE_LATENCY - 1)))
    else $error("vector did not reach the last accumulator write in TILE_LATENCY cycles");
  /* verilator lint_on TICKCOUNT */

endmodule
