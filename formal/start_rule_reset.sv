// The reset control, checked for the one reset that the other start-rule proofs give the
// sequencer, spine, arbiter and tiles: once the pin has been low, the core and both tile rows
// leave reset in the same cycle.

module start_rule_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] stimulus,
  output logic       legal,
  output logic       agree
);

  logic core_rst_n;
  logic test_mode;

  assign {core_rst_n, test_mode} = stimulus;

  logic       core_reset_n;
  logic [1:0] tile_reset_n;

  mxu_reset_control u_reset_control (
    .core_clk(clk), .apb_clk(clk), .core_rst_n, .apb_rst_n(core_rst_n), .test_mode,
    .core_reset_n, .apb_reset_n(), .tile_reset_n, .streams_enable()
  );

  // The synchronizers start at random until the pin first falls
  logic pin_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pin_seen <= 1'b1;
    end
  end

  assign legal = 1'b1;

  assign agree = !(pin_seen || !core_rst_n)
                 || (tile_reset_n[0] == core_reset_n && tile_reset_n[1] == core_reset_n);

endmodule
