// Tile netlist behind the ports that the netlist testbenches drive

package netlist_level;

  localparam string LEVEL = "mxu_tile";
  localparam int CHAINS = 8;
  localparam int CONTROLS = 10;

  // dr_data and scan_out carry data and may stay undefined after reset
  localparam int DATA_BITS = 64;

  // Control outputs, each with the reason it must leave reset defined
  function automatic string control_name(int index);
    case (index)
      0, 1, 2, 3, 4, 5, 6, 7: return $sformatf("ctl_parity_error[%0d]", index);  // sticky flag, read by PARITY_LO/HI
      8: return "wb_credit";  // the router counts credits, so one X spoils its count
      9: return "dr_valid";   // drain handshake, qualifies dr_data
      default: return "none";
    endcase
  endfunction

endpackage

module netlist_harness
  import netlist_level::*;
(
  input  logic                core_clk,
  input  logic                apb_clk,
  input  logic                core_rst_n,
  input  logic                apb_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output wire  [CHAINS-1:0]   scan_out,
  output wire  [CONTROLS-1:0] controls,
  output wire  [DATA_BITS-1:0] data
);

  // The tile has no APB side
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_apb;
  assign unused_apb = apb_clk ^ apb_rst_n;
  /* verilator lint_on UNUSEDSIGNAL */

  // Idle inputs: no vector, no weight word, drain always ready
  mxu_tile dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ctl_parity_clear (1'b0),
    .ctl_parity_error (controls[7:0]),
    .sp_act           (32'd0),
    .sp_valid         (1'b0),
    .sp_swap          (1'b0),
    .sp_reload        (1'b0),
    .sp_slot          (8'd0),
    .sp_pos           (6'd0),
    .sp_first         (1'b0),
    .sp_drain         (1'b0),
    .wb_valid         (1'b0),
    .wb_dict          (1'b0),
    .wb_column        (3'd0),
    .wb_addr          (8'd0),
    .wb_data          (32'd0),
    .wb_credit        (controls[8]),
    .dr_data          (data),
    .dr_valid         (controls[9]),
    .dr_ready         (1'b1)
  );

endmodule
