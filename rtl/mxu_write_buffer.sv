// Write buffer: takes router words at the wb_ pins and lands them in the banks and
// dictionaries. Words queue in two entries, and the head waits while a reload reads its
// bank. Each landed word returns one credit, and the router never holds more than two.

module mxu_write_buffer
  import mxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     wb_valid,
  input  logic                     wb_dict,
  input  logic [COLUMN_WIDTH-1:0]  wb_column,
  input  logic [SLOT_WIDTH-1:0]    wb_addr,
  input  logic [GROUP_WIDTH-1:0]   wb_data,
  output logic                     wb_credit,

  input  logic                     bank_read [COLUMNS],

  output logic                     bank_write [COLUMNS],
  output logic                     dict_write [COLUMNS],
  output logic [SLOT_WIDTH-1:0]    write_address,
  output logic [GROUP_WIDTH-1:0]   write_data
);

  typedef struct packed {
    logic                    dict;
    logic [COLUMN_WIDTH-1:0] column;
    logic [SLOT_WIDTH-1:0]   address;
    logic [GROUP_WIDTH-1:0]  data;
  } word_t;

  // Input register
  logic  in_valid;
  word_t in_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= '{dict: wb_dict, column: wb_column, address: wb_addr, data: wb_data};
  end

  // Two-entry queue
  word_t      entries [2];
  logic       head;
  logic [1:0] count;
  word_t      head_word;
  logic       head_blocked;
  logic       land;

  assign head_word = entries[head];

  always_comb begin
    head_blocked = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (!head_word.dict && head_word.column == COLUMN_WIDTH'(c) && bank_read[c]) begin
        head_blocked = 1'b1;
      end
    end
  end

  assign land = (count != 0) && !head_blocked;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[head ^ count[0]] <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= '0;
      wb_credit <= 1'b0;
    end else begin
      head <= head ^ land;
      count <= count + 2'(in_valid) - 2'(land);
      wb_credit <= land;
    end
  end

  // Landing
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign bank_write[c] = land && !head_word.dict && head_word.column == c;
    assign dict_write[c] = land && head_word.dict && head_word.column == c;
  end

  assign write_address = head_word.address;
  assign write_data = head_word.data;

  // Credits
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                in_valid |-> (count < 2'd2 || land))
    else $error("write buffer overflow");

  known_column: assert property (@(posedge clk) disable iff (!rst_n)
                                 in_valid |-> 32'(in_word.column) < COLUMNS)
    else $error("write buffer word for a missing column");

endmodule
