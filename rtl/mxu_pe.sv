// Weight-stationary multiply-accumulate cell

module mxu_pe
  import mxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [ACT_WIDTH-1:0]    act_in,
  input  logic                    swap_in,
  output logic [ACT_WIDTH-1:0]    act_out,
  output logic                    swap_out,

  input  logic [WEIGHT_WIDTH-1:0] weight_in,
  input  logic                    load,

  input  logic [SUM_WIDTH-1:0]    sum_in,
  output logic [SUM_WIDTH-1:0]    sum_out
);

  logic [WEIGHT_WIDTH-1:0] active_weight;
  logic [WEIGHT_WIDTH-1:0] shadow_weight;
  logic [PRODUCT_WIDTH-1:0] product;

  // Activation and swap flag
  always_ff @(posedge clk) begin
    act_out <= act_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_out <= 1'b0;
    end else begin
      swap_out <= swap_in;
    end
  end

  // Weights
  // The swap uses the incoming flag, so the new weight is active on the edge that registers
  // the first vector of the set. A preload sent one cycle ahead of the first swap loads on
  // that same edge, so the incoming weight bypasses the shadow register.
  always_ff @(posedge clk) begin
    if (swap_in) begin
      active_weight <= load ? weight_in : shadow_weight;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shadow_weight <= weight_in;
    end
  end

  // Multiply and add
  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'($signed(act_out) * $signed(active_weight));
  end

  always_ff @(posedge clk) begin
    sum_out <= sum_in + SUM_WIDTH'($signed(product));
  end

endmodule
