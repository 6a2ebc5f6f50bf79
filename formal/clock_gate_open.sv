// Stand-in for the clock gate, always open. Only the scale registers sit behind it, and no
// proof that reads it looks at them.

module mxu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
