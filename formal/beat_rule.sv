// The beat rule at a drain stream: must_offer is high in a cycle where drain_valid has to be high,
// because a word is still waiting, or because the word taken in the cycle before was not the
// fourth of its beat. Beats are counted over the words taken since the last reset.

module beat_rule (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic ready,
  output logic must_offer
);

  logic [1:0] taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
      must_offer <= 1'b0;
    end else begin
      if (valid && ready) begin
        taken <= taken + 2'd1;
      end
      must_offer <= valid && (!ready || taken != 2'd3);
    end
  end

endmodule
