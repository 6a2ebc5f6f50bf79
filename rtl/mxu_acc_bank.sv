// Accumulator bank of one column pair: reads the entry of the arriving position, adds the
// two column sums to it in the next cycle and writes the result back at the end of that
// cycle. The first weight set skips the read and adds to zero. The drain borrows the read
// port once the loop is idle.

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

  // Add and write
  logic                      write_valid;
  logic                      write_first;
  logic [POSITION_WIDTH-1:0] write_position;
  logic [ACC_WIDTH-1:0]      write_even;
  logic [ACC_WIDTH-1:0]      write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_position <= '0;
    end else begin
      write_valid <= valid;
      write_first <= first;
      write_position <= position;
    end
  end

  // The sums go from the adders straight into the write port, so an entry is written one
  // cycle after its read. The read data arrives about 240 ps after the edge at SS with the
  // macro derate, which leaves the 28-bit add and the 50 ps write setup just inside the cycle.
  assign write_even = (write_first ? '0 : read_data[ACC_WIDTH-1:0]) + ACC_WIDTH'($signed(even_delay));
  assign write_odd = (write_first ? '0 : read_data[32 +: ACC_WIDTH]) + ACC_WIDTH'($signed(odd_sum));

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
  // The loop itself needs only two cycles between accesses of an entry, but the set slots
  // space them at least four apart, and that is what is checked.
  single_reader: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(loop_read && drain_read))
    else $error("accumulator loop and drain read in one cycle");

  entry_reuse: assert property (@(posedge clk) disable iff (!rst_n)
                                valid |-> !(write_valid && write_position == position)
                                       && !($past(write_valid) && $past(write_position) == position)
                                       && !($past(write_valid, 2) && $past(write_position, 2) == position))
    else $error("accumulator entry accessed twice within 4 cycles");

  drain_after_write: assert property (@(posedge clk) disable iff (!rst_n)
                                      drain_read |-> !(valid && position == drain_position)
                                                  && !(write_valid && write_position == drain_position))
    else $error("drain read before the entry's last write");

endmodule
