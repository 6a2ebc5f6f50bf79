// Two-lane requantizer between the drain arbiter and the output stream.
// Each drain word carries an even channel's sum in its low half and the next channel's in its
// high half, so lane 0 takes the low half and lane 1 the high half, each with its channel's
// scale. The five lane stages form an elastic pipeline whose ready runs back from the packer
// to drain_ready, so nothing is lost while out_tready is low.
module mxu_requantizer
  import mxu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset_n,
  input  logic                          core_rst_n,
  input  logic [4:0]                    cfg_shift,
  input  logic                          cfg_relu,
  input  logic [TILES*COLUMNS*16-1:0]   cfg_scale,
  input  logic [63:0]                   drain_word,
  input  logic                          drain_valid,
  output logic                          drain_ready,
  input  logic [5:0]                    drain_channel,
  input  logic                          drain_last,
  output logic [63:0]                   out_tdata,
  output logic                          out_tvalid,
  input  logic                          out_tready,
  output logic                          out_tlast,
  output logic                          tile_out_done
);

  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [STAGES:0]   stage_ready;
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_input_valid;
  logic [STAGES-1:0] stage_input_last;
  logic [4:0]        pair;
  logic [15:0]       even_scale;
  logic [15:0]       odd_scale;
  logic [7:0]        even_result;
  logic [7:0]        odd_result;
  logic              packer_ready;

  // Pipeline handshake
  assign stage_ready[STAGES] = packer_ready;
  assign stage_input_valid   = {stage_valid[STAGES-2:0], drain_valid};
  assign stage_input_last    = {stage_last[STAGES-2:0], drain_last};

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    assign stage_ready[i] = !stage_valid[i] || stage_ready[i+1];
    assign stage_load[i]  = stage_ready[i] && stage_input_valid[i];
  end

  assign drain_ready = stage_ready[0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        if (stage_ready[i]) begin
          stage_valid[i] <= stage_input_valid[i];
        end
        if (stage_load[i]) begin
          stage_last[i] <= stage_input_last[i];
        end
      end
    end
  end

  // Channel scales
  assign pair = drain_channel[5:1];

  always_comb begin
    even_scale = '0;
    odd_scale  = '0;
    for (int p = 0; p < TILES * COLUMNS / 2; p++) begin
      if (pair == 5'(p)) begin
        even_scale = cfg_scale[32*p +: 16];
        odd_scale  = cfg_scale[32*p+16 +: 16];
      end
    end
  end

  // Lanes
  mxu_requant_lane u_even_lane (
    .core_clk  (core_clk),
    .stage_load(stage_load),
    .sum       (drain_word[27:0]),
    .scale     (even_scale),
    .shift     (cfg_shift),
    .relu      (cfg_relu),
    .result    (even_result)
  );

  mxu_requant_lane u_odd_lane (
    .core_clk  (core_clk),
    .stage_load(stage_load),
    .sum       (drain_word[59:32]),
    .scale     (odd_scale),
    .shift     (cfg_shift),
    .relu      (cfg_relu),
    .result    (odd_result)
  );

  // Output beats
  mxu_out_packer u_packer (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_rst_n   (core_rst_n),
    .result_valid (stage_valid[STAGES-1]),
    .result_ready (packer_ready),
    .result_pair  ({odd_result, even_result}),
    .result_last  (stage_last[STAGES-1]),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tlast    (out_tlast),
    .tile_out_done(tile_out_done)
  );

endmodule
