// Weight bank: 256 x 32 single-port SRAM, one weight set a word

module mxu_weight_bank
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   read,
  input  logic [SLOT_WIDTH-1:0]  read_address,
  input  logic                   write,
  input  logic [SLOT_WIDTH-1:0]  write_address,
  input  logic [GROUP_WIDTH-1:0] write_data,
  output logic [GROUP_WIDTH-1:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (read ? read_address : write_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
