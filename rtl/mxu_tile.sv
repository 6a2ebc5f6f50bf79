// Tile: a 4 x 6 weight-stationary array with its weight banks, decoders, accumulator banks
// and drain. Activations enter at the west and move east a column a cycle, partial sums move
// down a row a cycle, and each column pair adds its two sums into its accumulator bank. New
// weights are read and decoded a set ahead and follow the swap wave down each column.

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
  input  logic                      sp_last,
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
  // test_mode to bypass. The last-set flag is not needed inside the tile.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{test_mode, scan_in, sp_last};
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

  // Column decoders
  // Each column is instantiated by name so that its bank keeps the name u_col<c> in the
  // floorplan.
  logic [GROUP_WIDTH-1:0] group [COLUMNS];
  logic                   group_load [COLUMNS];

  mxu_column_decoder u_col0 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[0]), .read_slot (bank_slot[0]),
    .write (bank_write[0]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[0]),
    .group (group[0]), .group_load (group_load[0]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[0])
  );

  mxu_column_decoder u_col1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[1]), .read_slot (bank_slot[1]),
    .write (bank_write[1]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[1]),
    .group (group[1]), .group_load (group_load[1]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[1])
  );

  mxu_column_decoder u_col2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[2]), .read_slot (bank_slot[2]),
    .write (bank_write[2]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[2]),
    .group (group[2]), .group_load (group_load[2]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[2])
  );

  mxu_column_decoder u_col3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[3]), .read_slot (bank_slot[3]),
    .write (bank_write[3]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[3]),
    .group (group[3]), .group_load (group_load[3]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[3])
  );

  mxu_column_decoder u_col4 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[4]), .read_slot (bank_slot[4]),
    .write (bank_write[4]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[4]),
    .group (group[4]), .group_load (group_load[4]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[4])
  );

  mxu_column_decoder u_col5 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .read (bank_read[5]), .read_slot (bank_slot[5]),
    .write (bank_write[5]), .write_address (write_address), .write_data (write_data),
    .dict_write (dict_write[5]),
    .group (group[5]), .group_load (group_load[5]),
    .parity_clear (parity_clear), .parity_error (ctl_parity_error[5])
  );

  // Weight relay
  // Stage r of a column holds the bytes of rows r to 3, with row r in the low byte, one cycle
  // behind stage r - 1.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar r = 0; r < ROWS; r++) begin : g_stage
      logic [WEIGHT_WIDTH*(ROWS-r)-1:0] weights;
      logic                             load;

      if (r == 0) begin : g_head
        assign weights = group[c];
        assign load = group_load[c];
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

  mxu_acc_bank u_acc0 (
    .clk (clk), .rst_n (rst_n),
    .even_sum (sum[ROWS][0]), .odd_sum (sum[ROWS][1]),
    .valid (pair_valid[0]), .first (pair_first[0]), .position (pair_position[0]),
    .drain_read (drain_read[0]), .drain_position (drain_position), .read_data (acc_data[0])
  );

  mxu_acc_bank u_acc1 (
    .clk (clk), .rst_n (rst_n),
    .even_sum (sum[ROWS][2]), .odd_sum (sum[ROWS][3]),
    .valid (pair_valid[1]), .first (pair_first[1]), .position (pair_position[1]),
    .drain_read (drain_read[1]), .drain_position (drain_position), .read_data (acc_data[1])
  );

  mxu_acc_bank u_acc2 (
    .clk (clk), .rst_n (rst_n),
    .even_sum (sum[ROWS][4]), .odd_sum (sum[ROWS][5]),
    .valid (pair_valid[2]), .first (pair_first[2]), .position (pair_position[2]),
    .drain_read (drain_read[2]), .drain_position (drain_position), .read_data (acc_data[2])
  );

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
  tile_latency: assert property (@(posedge clk) disable iff (!rst_n)
                                 $past(rst_n, TILE_LATENCY - 1)
                                 |-> u_acc2.write_valid == $past(sp_valid, TILE_LATENCY - 1)
                                     && (!u_acc2.write_valid
                                         || u_acc2.write_position == $past(sp_pos, TILE_LATENCY - 1)))
    else $error("vector did not reach the last accumulator write in TILE_LATENCY cycles");

endmodule
