// Core, APB and tile reset synchronizers and the stream enable
module mxu_reset_control (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  input  logic       test_mode,
  output logic       core_reset_n,
  output logic       apb_reset_n,
  output logic [1:0] tile_reset_n,
  output logic       streams_enable
);

  logic [1:0] enable_count;

  // Synchronizers
  mxu_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  mxu_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_in_n (apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_reset_n)
  );

  // Tile reset, a synchronizer per tile row
  // A registered copy of core_reset_n would hold a random value until the first clock edge after
  // power-up, so the tiles get synchronizers of their own, which the pin clears at once.
  for (genvar row = 0; row < 2; row++) begin : g_tile_reset
    mxu_reset_sync u_tile_reset_sync (
      .clk      (core_clk),
      .rst_in_n (core_rst_n),
      .test_mode(test_mode),
      .rst_out_n(tile_reset_n[row])
    );
  end

  // Stream enable
  // The streams open on the fourth cycle after the release, once the tiles have left reset.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable_count <= '0;
      streams_enable <= 1'b0;
    end else begin
      if (enable_count != 2'd3) begin
        enable_count <= enable_count + 2'd1;
      end
      streams_enable <= enable_count == 2'd3;
    end
  end

endmodule
