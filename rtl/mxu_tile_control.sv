// Tile control: registers the spine at the pins and times everything that follows a vector.
// Each row's activation and swap flag are skewed so that PE(r, c) registers a vector 2 + r + c
// cycles after the input register took it. The reload and its slot step east along the
// column heads one column a cycle, and the sideband runs down a delay line that each
// accumulator pair and the drain tap when their sums arrive.

module mxu_tile_control
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Spine pins
  input  logic [ROWS*ACT_WIDTH-1:0] sp_act,
  input  logic                      sp_valid,
  input  logic                      sp_swap,
  input  logic                      sp_reload,
  input  logic [SLOT_WIDTH-1:0]     sp_slot,
  input  logic [POSITION_WIDTH-1:0] sp_pos,
  input  logic                      sp_first,
  input  logic                      sp_drain,
  input  logic                      ctl_parity_clear,

  // Row inputs of column 0
  output logic [ACT_WIDTH-1:0]      row_act [ROWS],
  output logic                      row_swap [ROWS],

  // Bank reads, one column a cycle
  output logic                      bank_read [COLUMNS],
  output logic [SLOT_WIDTH-1:0]     bank_slot [COLUMNS],

  // Accumulator pairs at their read stage
  output logic                      pair_valid [PAIRS],
  output logic                      pair_first [PAIRS],
  output logic [POSITION_WIDTH-1:0] pair_position [PAIRS],

  // Drain command at the last pair's read stage
  output logic                      drain_start,
  output logic [POSITION_WIDTH-1:0] drain_last_position,

  output logic                      parity_clear
);

  // Input register
  logic [ROWS*ACT_WIDTH-1:0] act_q;
  logic                      valid_q;
  logic                      swap_q;
  logic                      reload_q;
  logic [SLOT_WIDTH-1:0]     slot_q;
  logic [POSITION_WIDTH-1:0] position_q;
  logic                      first_q;
  logic                      drain_q;

  always_ff @(posedge clk) begin
    act_q <= sp_act;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      swap_q <= 1'b0;
      reload_q <= 1'b0;
      slot_q <= '0;
      position_q <= '0;
      first_q <= 1'b0;
      drain_q <= 1'b0;
      parity_clear <= 1'b0;
    end else begin
      valid_q <= sp_valid;
      swap_q <= sp_swap;
      reload_q <= sp_reload;
      slot_q <= sp_slot;
      position_q <= sp_pos;
      first_q <= sp_first;
      drain_q <= sp_drain;
      parity_clear <= ctl_parity_clear;
    end
  end

  // Row skew
  // Row r waits r + 1 cycles, one more than the systolic skew. The extra cycle lets the
  // reload read of column 0, which comes straight from the input register, reach every PE
  // one cycle after its swap.
  for (genvar r = 0; r < ROWS; r++) begin : g_skew
    logic [ACT_WIDTH-1:0] act_delay [r+1];
    logic                 swap_delay [r+1];

    always_ff @(posedge clk) begin
      act_delay[0] <= act_q[ACT_WIDTH*r +: ACT_WIDTH];
      for (int i = 1; i <= r; i++) begin
        act_delay[i] <= act_delay[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i <= r; i++) begin
          swap_delay[i] <= 1'b0;
        end
      end else begin
        swap_delay[0] <= swap_q;
        for (int i = 1; i <= r; i++) begin
          swap_delay[i] <= swap_delay[i-1];
        end
      end
    end

    assign row_act[r] = act_delay[r];
    assign row_swap[r] = swap_delay[r];
  end

  // Reload relay
  assign bank_read[0] = reload_q;
  assign bank_slot[0] = slot_q;

  for (genvar c = 1; c < COLUMNS; c++) begin : g_reload
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read[c] <= 1'b0;
        bank_slot[c] <= '0;
      end else begin
        bank_read[c] <= bank_read[c-1];
        bank_slot[c] <= bank_slot[c-1];
      end
    end
  end

  // Sideband delay line
  // Stage i holds what the input register held i cycles earlier.
  logic                      line_valid [1:LAST_READ_STAGE];
  logic                      line_first [1:LAST_READ_STAGE];
  logic                      line_drain [1:LAST_READ_STAGE];
  logic [POSITION_WIDTH-1:0] line_position [1:LAST_READ_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= LAST_READ_STAGE; i++) begin
        line_valid[i] <= 1'b0;
        line_first[i] <= 1'b0;
        line_drain[i] <= 1'b0;
        line_position[i] <= '0;
      end
    end else begin
      line_valid[1] <= valid_q;
      line_first[1] <= first_q;
      line_drain[1] <= drain_q;
      line_position[1] <= position_q;
      for (int i = 2; i <= LAST_READ_STAGE; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_first[i] <= line_first[i-1];
        line_drain[i] <= line_drain[i-1];
        line_position[i] <= line_position[i-1];
      end
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair_tap
    assign pair_valid[k] = line_valid[PAIR_READ_STAGE + 2*k];
    assign pair_first[k] = line_first[PAIR_READ_STAGE + 2*k];
    assign pair_position[k] = line_position[PAIR_READ_STAGE + 2*k];
  end

  assign drain_start = line_drain[LAST_READ_STAGE];
  assign drain_last_position = line_position[LAST_READ_STAGE];

endmodule
