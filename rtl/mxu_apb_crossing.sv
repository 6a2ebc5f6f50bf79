// Core half of the APB crossing: request synchronizer, acknowledge and read data holding
module mxu_apb_crossing (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        request,
  output logic        acknowledge,
  output logic        core_alive,
  output logic [31:0] read_data_hold,
  output logic        error_hold,
  output logic        bus_access,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  logic request_sync;
  logic sync_filled;
  logic armed;

  mxu_sync #(.WIDTH(1)) u_request_sync (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .d      (request),
    .q      (request_sync)
  );

  // Handshake
  // After a reset the request must be seen low once, so that a request left standing from
  // before the reset is never served. The synchronizer reads low while it refills, so that
  // check waits for sync_filled.
  assign bus_access = request_sync & armed & !acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_alive  <= 1'b0;
      sync_filled <= 1'b0;
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_alive  <= 1'b1;
      sync_filled <= core_alive;
      if (sync_filled && !request_sync) begin
        armed <= 1'b1;
      end
      if (bus_access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response holding registers
  always_ff @(posedge core_clk) begin
    if (bus_access) begin
      read_data_hold <= bus_error ? 32'd0 : bus_read_data;
      error_hold     <= bus_error;
    end
  end

endmodule
