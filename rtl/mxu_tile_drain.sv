// Tile drain: after the last weight set, reads every position of the accumulator banks in
// the order position 0 of every bank from bank 0 up, then position 1, and so on, and sends
// each entry on the dr_ port. Reads are issued only while the three-word output buffer has
// room for them, so the read latency never costs a word when dr_ready falls.

module mxu_tile_drain
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [POSITION_WIDTH-1:0] last_position,

  // Bank reads
  output logic                      bank_read [PAIRS],
  output logic [POSITION_WIDTH-1:0] read_position,
  input  logic [DRAIN_WIDTH-1:0]    bank_data [PAIRS],

  output logic [DRAIN_WIDTH-1:0]    dr_data,
  output logic                      dr_valid,
  input  logic                      dr_ready
);

  localparam int BANK_WIDTH = $clog2(PAIRS);
  localparam int BUFFER_WORDS = 3;

  // Read sequence
  logic                      active;
  logic [POSITION_WIDTH-1:0] position;
  logic [POSITION_WIDTH-1:0] final_position;
  logic [BANK_WIDTH-1:0]     bank;
  logic [1:0]                words;
  logic                      issue;
  logic                      pop;

  assign issue = active && words < 2'(BUFFER_WORDS);
  assign pop = dr_valid && dr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      final_position <= '0;
      bank <= '0;
    end else if (start) begin
      active <= 1'b1;
      position <= '0;
      final_position <= last_position;
      bank <= '0;
    end else if (issue) begin
      if (bank == BANK_WIDTH'(PAIRS - 1)) begin
        bank <= '0;
        position <= position + 1'b1;
        active <= position != final_position;
      end else begin
        bank <= bank + 1'b1;
      end
    end
  end

  // Words issued and not yet taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words <= '0;
    end else begin
      words <= words + 2'(issue) - 2'(pop);
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_read
    assign bank_read[k] = issue && bank == k;
  end

  assign read_position = position;

  // Read data
  logic                  landing;
  logic [BANK_WIDTH-1:0] landing_bank;
  logic [DRAIN_WIDTH-1:0] landing_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
      landing_bank <= '0;
    end else begin
      landing <= issue;
      landing_bank <= bank;
    end
  end

  always_comb begin
    landing_word = '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (landing_bank == BANK_WIDTH'(k)) begin
        landing_word = bank_data[k];
      end
    end
  end

  // Output register and two-word queue
  logic [DRAIN_WIDTH-1:0] queue [2];
  logic                   queue_head;
  logic [1:0]             queue_count;
  logic                   output_free;
  logic                   queue_pop;
  logic                   queue_push;

  assign output_free = !dr_valid || dr_ready;
  assign queue_pop = output_free && queue_count != 0;
  assign queue_push = landing && !(output_free && queue_count == 0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_head ^ queue_count[0]] <= landing_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head ^ queue_pop;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
    end else if (output_free) begin
      dr_valid <= queue_count != 0 || landing;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      dr_data <= queue_count != 0 ? queue[queue_head] : landing_word;
    end
  end

  // Buffer space
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                !(queue_push && queue_count == 2'd2 && !queue_pop))
    else $error("drain queue overflow");

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !active)
    else $error("drain command during a drain");

endmodule
