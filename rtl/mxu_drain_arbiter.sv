// Drain arbiter between the tiles' drain ports and the requantizer.
// Every tile's dr_ port ends in its own register slice. For each position the arbiter then
// takes COLUMNS / 2 words (four at eight columns) from tile 0, as many from tile 1 and so on to tile 7, so the words leave in
// channel order. drain_done is raised when tile 7's last word of the output tile has entered
// its slice, because by then every other tile has handed over all of its words.
module mxu_drain_arbiter
  import mxu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic [5:0]              cfg_positions_m1,
  input  logic [TILES-1:0][63:0]  dr_data,
  input  logic [TILES-1:0]        dr_valid,
  output logic [TILES-1:0]        dr_ready,
  output logic [63:0]             drain_word,
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [5:0]              drain_channel,
  output logic                    drain_last,
  output logic                    drain_done
);

  localparam int WORDS = COLUMNS / 2;
  localparam int TILE_BITS = $clog2(TILES);
  localparam int WORD_BITS = $clog2(WORDS);
  localparam logic [TILE_BITS-1:0] LAST_TILE = TILE_BITS'(TILES - 1);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  logic [TILES-1:0][63:0] slice_data;
  logic [TILES-1:0]       slice_valid;
  logic [TILES-1:0]       slice_take;
  logic [TILE_BITS-1:0]   tile;
  logic [WORD_BITS-1:0]   word;
  logic [5:0]             position;
  logic                   take;
  logic [WORD_BITS-1:0]   tail_word;
  logic [5:0]             tail_position;
  logic                   tail_take;

  // Register slices
  for (genvar t = 0; t < TILES; t++) begin : g_slice
    assign slice_take[t] = take && (tile == TILE_BITS'(t));

    mxu_skid_buffer #(.WIDTH(64)) u_slice (
      .clk      (core_clk),
      .reset_n  (core_reset_n),
      .enable   (1'b1),
      .in_valid (dr_valid[t]),
      .in_ready (dr_ready[t]),
      .in_data  (dr_data[t]),
      .out_valid(slice_valid[t]),
      .out_ready(slice_take[t]),
      .out_data (slice_data[t])
    );
  end

  // Selection
  assign drain_word    = slice_data[tile];
  assign drain_valid   = slice_valid[tile];
  assign take          = drain_valid && drain_ready;
  assign drain_channel = 6'(tile * COLUMNS) + 6'(2 * word);
  assign drain_last    = (position == cfg_positions_m1) && (tile == LAST_TILE) && (word == LAST_WORD);

  // Order counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tile     <= '0;
      word     <= '0;
      position <= '0;
    end else if (take) begin
      if (word == LAST_WORD) begin
        word <= '0;
        if (tile == LAST_TILE) begin
          tile <= '0;
          if (position == cfg_positions_m1) begin
            position <= '0;
          end else begin
            position <= position + 6'd1;
          end
        end else begin
          tile <= tile + TILE_BITS'(1);
        end
      end else begin
        word <= word + WORD_BITS'(1);
      end
    end
  end

  // Drain completion at the last tile's port
  assign tail_take = dr_valid[TILES-1] && dr_ready[TILES-1];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tail_word     <= '0;
      tail_position <= '0;
      drain_done    <= 1'b0;
    end else begin
      drain_done <= tail_take && (tail_word == LAST_WORD) && (tail_position == cfg_positions_m1);
      if (tail_take) begin
        if (tail_word == LAST_WORD) begin
          tail_word <= '0;
          if (tail_position == cfg_positions_m1) begin
            tail_position <= '0;
          end else begin
            tail_position <= tail_position + 6'd1;
          end
        end else begin
          tail_word <= tail_word + WORD_BITS'(1);
        end
      end
    end
  end

  // Order checks
  take_from_selected_tile : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    (slice_take & ~(TILES'(1) << tile)) == '0
  );

  take_only_when_offered : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    (slice_take & ~slice_valid) == '0
  );

endmodule
