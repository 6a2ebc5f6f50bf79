// Accumulator bank of one column pair: reads the entry of the arriving position, adds the
// two column sums and writes the entry back two cycles after the read. The first weight set
// skips the read and adds to zero. The drain borrows the read port once the loop is idle.

module mxu_acc_bank
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Column sums, the even one a cycle ahead of the odd
  input  logic [SUM_WIDTH-1:0]      even_sum,
  input  logic [SUM_WIDTH-1:0]      odd_sum,

  // Sideband at the read stage
  input  logic                      valid,
  input  logic                      first,
  input  logic [POSITION_WIDTH-1:0] position,

  input  logic                      drain_read,
  input  logic [POSITION_WIDTH-1:0] drain_position,
  output logic [DRAIN_WIDTH-1:0]    read_data
);

  // Pair alignment
  logic [SUM_WIDTH-1:0] even_delay;

  always_ff @(posedge clk) begin
    even_delay <= even_sum;
  end

  // Read
  logic loop_read;

  assign loop_read = valid && !first;

  // Add
  logic                      add_valid;
  logic                      add_first;
  logic [POSITION_WIDTH-1:0] add_position;
  logic [ACC_WIDTH-1:0]      even_total;
  logic [ACC_WIDTH-1:0]      odd_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_position <= '0;
    end else begin
      add_valid <= valid;
      add_first <= first;
      add_position <= position;
    end
  end

  assign even_total = (add_first ? '0 : read_data[ACC_WIDTH-1:0]) + ACC_WIDTH'($signed(even_delay));
  assign odd_total = (add_first ? '0 : read_data[32 +: ACC_WIDTH]) + ACC_WIDTH'($signed(odd_sum));

  // Write
  logic                      write_valid;
  logic [POSITION_WIDTH-1:0] write_position;
  logic [ACC_WIDTH-1:0]      write_even;
  logic [ACC_WIDTH-1:0]      write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_position <= '0;
    end else begin
      write_valid <= add_valid;
      write_position <= add_position;
    end
  end

  always_ff @(posedge clk) begin
    write_even <= even_total;
    write_odd <= odd_total;
  end

  // Each half is stored sign-extended to 32 bits, so a drain word is the entry as read.
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (loop_read | drain_read),
    .wen_in    (write_valid),
    .raddr_in  (drain_read ? drain_position : position),
    .waddr_in  (write_position),
    .wdata_in  ({{(32-ACC_WIDTH){write_odd[ACC_WIDTH-1]}}, write_odd,
                 {(32-ACC_WIDTH){write_even[ACC_WIDTH-1]}}, write_even}),
    .wmask_in  ({DRAIN_WIDTH{1'b1}}),
    .rdata_out (read_data)
  );

  // Read port and entry reuse
  single_reader: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(loop_read && drain_read))
    else $error("accumulator loop and drain read in one cycle");

  entry_reuse: assert property (@(posedge clk) disable iff (!rst_n)
                                valid |-> !(add_valid && add_position == position)
                                       && !(write_valid && write_position == position)
                                       && !($past(write_valid) && $past(write_position) == position))
    else $error("accumulator entry accessed twice within 4 cycles");

  drain_after_write: assert property (@(posedge clk) disable iff (!rst_n)
                                      drain_read |-> !(valid && position == drain_position)
                                                  && !(add_valid && add_position == drain_position)
                                                  && !(write_valid && write_position == drain_position))
    else $error("drain read before the entry's last write");

endmodule
