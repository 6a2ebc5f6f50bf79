// Column decoder: reads the column's weight bank for a reload and expands the word into the
// four INT8 weights that go down the column. Parity, trim decode and the dictionary lookup sit
// between the bank's read data and the group register, and nothing else does. The dictionary
// is written from the write buffer, a group of four entries a word, and runs on a gated clock.

module mxu_column_decoder
  import mxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Bank port
  input  logic                    read,
  input  logic [SLOT_WIDTH-1:0]   read_slot,
  input  logic                    write,
  input  logic [SLOT_WIDTH-1:0]   write_address,
  input  logic [GROUP_WIDTH-1:0]  write_data,

  // Dictionary write, group in write_address[1:0]
  input  logic                    dict_write,

  // Decoded group for row 0
  output logic [GROUP_WIDTH-1:0]  group,
  output logic                    group_load,

  input  logic                    parity_clear,
  output logic                    parity_error
);

  logic [GROUP_WIDTH-1:0] read_data;
  logic                   read_done;
  logic [ROWS-1:0]        byte_bad;

  mxu_weight_bank u_bank (
    .clk           (clk),
    .read          (read),
    .read_address  (read_slot),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // Dictionary
  logic                    dict_clk;
  logic [WEIGHT_WIDTH-1:0] dictionary [DICT_ENTRIES];

  mxu_clock_gate u_dict_gate (
    .clk         (clk),
    .enable      (dict_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dict_clk)
  );

  always_ff @(posedge dict_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DICT_ENTRIES; i++) begin
        dictionary[i] <= '0;
      end
    end else if (dict_write) begin
      for (int i = 0; i < ROWS; i++) begin
        dictionary[ROWS * write_address[1:0] + i] <= write_data[WEIGHT_WIDTH*i +: WEIGHT_WIDTH];
      end
    end
  end

  // Decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      group_load <= 1'b0;
    end else begin
      read_done <= read;
      group_load <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (byte_bad[i]) begin
        group[8*i +: 8] <= '0;
      end else begin
        case (read_data[8*i +: 2])
          2'b00: group[8*i +: 8] <= dictionary[read_data[8*i+2 +: 4]];
          2'b01: group[8*i +: 8] <= 8'd0;
          2'b10: group[8*i +: 8] <= 8'd1;
          2'b11: group[8*i +: 8] <= 8'hff;
        endcase
      end
    end
  end

  // Parity
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      byte_bad[i] = ~^read_data[8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (parity_error & ~parity_clear) | (read_done & |byte_bad);
    end
  end

  // Port sharing
  bank_port_shared: assert property (@(posedge clk) disable iff (!rst_n) !(read && write))
    else $error("weight bank read and write in one cycle");

endmodule
