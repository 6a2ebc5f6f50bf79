// Reset synchronizer: asynchronous assertion, release after two edges

module mxu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Test mode takes the reset from the pin
  // Both arms are kept wires, because synthesis otherwise adds the term rst_in_n & stages[1] to
  // the choice, and the raw pin then reaches every register past the synchronizer even with
  // test_mode held at 0.
  (* keep *) logic pin_reset_n;
  (* keep *) logic synchronized_reset_n;

  assign pin_reset_n = test_mode & rst_in_n;
  assign synchronized_reset_n = !test_mode & stages[1];
  assign rst_out_n = pin_reset_n | synchronized_reset_n;

endmodule
