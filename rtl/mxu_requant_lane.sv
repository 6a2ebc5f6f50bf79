// One requantizer lane: scale, round to nearest even, ReLU and clip.
// A 28-bit sum is multiplied by its channel's unsigned 16-bit scale in two stages (two
// 28 x 8 partial products, then their sum), shifted right by cfg_shift with ties to even,
// and saturated to INT8. Every stage loads on its own enable from the requantizer's handshake.
module mxu_requant_lane (
  input  logic        core_clk,
  input  logic [4:0]  stage_load,
  input  logic [27:0] sum,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic        relu,
  output logic [7:0]  result
);

  logic signed [27:0] operand_sum;
  logic        [15:0] operand_scale;
  logic signed [35:0] low_product;
  logic signed [35:0] high_product;
  logic signed [44:0] product;
  logic signed [44:0] quotient;
  logic        [44:0] half_mask;
  logic        [44:0] below_half;
  logic               half_bit;
  logic               sticky;
  logic               round_up;
  logic        [7:0]  quotient_low;
  logic               over_high;
  logic               over_low;
  logic               rounded_up;
  logic        [7:0]  activated;
  logic        [7:0]  clipped;

  // Operands
  always_ff @(posedge core_clk) begin
    if (stage_load[0]) begin
      operand_sum   <= sum;
      operand_scale <= scale;
    end
  end

  // Partial products
  always_ff @(posedge core_clk) begin
    if (stage_load[1]) begin
      low_product  <= operand_sum * $signed({1'b0, operand_scale[7:0]});
      high_product <= operand_sum * $signed({1'b0, operand_scale[15:8]});
    end
  end

  // Product
  always_ff @(posedge core_clk) begin
    if (stage_load[2]) begin
      product <= 45'(low_product) + (45'(high_product) <<< 8);
    end
  end

  // Shift and rounding decision
  // The quotient only matters in -128..127, so we keep its low byte and two range flags.
  assign quotient   = product >>> shift;
  assign half_mask  = (45'd1 << shift) >> 1;
  assign below_half = ((45'd1 << shift) - 45'd1) >> 1;
  assign half_bit   = |(product & half_mask);
  assign sticky     = |(product & below_half);
  assign round_up   = half_bit && (sticky || quotient[0]);

  always_ff @(posedge core_clk) begin
    if (stage_load[3]) begin
      quotient_low <= quotient[7:0];
      over_high    <= !quotient[44] && (quotient[43:7] != '0);
      over_low     <= quotient[44] && (quotient[43:7] != '1);
      rounded_up   <= round_up;
    end
  end

  // Saturation and ReLU
  always_comb begin
    if (over_low) begin
      clipped = 8'h80;
    end else if (over_high || (quotient_low == 8'h7f && rounded_up)) begin
      clipped = 8'h7f;
    end else begin
      clipped = quotient_low + 8'(rounded_up);
    end
  end

  assign activated = (relu && clipped[7]) ? 8'h00 : clipped;

  always_ff @(posedge core_clk) begin
    if (stage_load[4]) begin
      result <= activated;
    end
  end

endmodule
