// Cluster netlist behind the ports that the netlist testbenches drive

package netlist_level;

  localparam string LEVEL = "mxu_cluster";
  localparam int CHAINS = 4;
  localparam int CONTROLS = 5;

  // out_tdata, out_tlast, apb_prdata and scan_out carry data and may stay undefined after reset.
  // out_tlast has no reset, since out_tvalid qualifies it, as the AXI4-Stream framing does.
  localparam int DATA_BITS = 97;

  // Control outputs, each with the reason it must leave reset defined. The cluster has no
  // interrupt or status pin.
  function automatic string control_name(int index);
    case (index)
      0: return "act_tready";   // stream handshake seen by the host
      1: return "wgt_tready";   // stream handshake seen by the host
      2: return "out_tvalid";   // qualifies out_tdata and out_tlast
      3: return "apb_pready";   // an X stalls or ends the host's APB access
      4: return "apb_pslverr";  // APB response, sampled with apb_pready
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

  // Idle inputs: no APB access, no stream beat, output always ready
  mxu_cluster dut (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (data[95:64]),
    .apb_pready  (controls[3]),
    .apb_pslverr (controls[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .act_tdata   (32'd0),
    .act_tvalid  (1'b0),
    .act_tready  (controls[0]),
    .act_tlast   (1'b0),
    .wgt_tdata   (64'd0),
    .wgt_tvalid  (1'b0),
    .wgt_tready  (controls[1]),
    .wgt_tlast   (1'b0),
    .out_tdata   (data[63:0]),
    .out_tvalid  (controls[2]),
    .out_tready  (1'b1),
    .out_tlast   (data[96])
  );

endmodule
