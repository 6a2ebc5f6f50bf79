// Registered stream input with a two-entry skid buffer
module mxu_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             transfer;
  logic             out_load;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign transfer = in_valid & in_ready;
  assign out_load = out_ready | !out_valid;
  assign skid_valid_next = !out_load & (skid_valid | transfer);

  // Handshake state
  // in_ready is a flop, so it never depends on the same cycle's in_valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | transfer;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= enable & !skid_valid_next;
    end
  end

  // Data
  // The skid register follows the input while it is empty, which keeps the
  // consumer's late ready off its enable.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
