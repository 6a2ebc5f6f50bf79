// Shifts a random pattern through every scan chain of a final netlist
`timescale 1ns/10ps

module scan_flush_tb;

  import netlist_level::*;

  localparam real PERIOD = 10.0;

  bit clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CONTROLS-1:0] controls;
  wire [DATA_BITS-1:0] data;

  // Shift mode: both clocks in phase, resets released, scan_en and test_mode high
  netlist_harness dut (
    .core_clk   (clock),
    .apb_clk    (clock),
    .core_rst_n (1'b1),
    .apb_rst_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .controls   (controls),
    .data       (data)
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int pattern_bits = 256;
  int longest = 0;
  int total_flops = 0;
  int failed_chains = 0;

  // Chain lengths and inversions come from the netlist trace as plusargs
  task automatic read_chains();
    int chains;
    if (!$value$plusargs("scan_chains=%d", chains)) begin
      $fatal(1, "FLUSH FAIL no +scan_chains given");
    end
    if (chains != CHAINS) begin
      $fatal(1, "FLUSH FAIL the trace found %0d chains, %s has %0d", chains, LEVEL, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverts;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), inverts)) begin
        $fatal(1, "FLUSH FAIL no length or inversion given for chain %0d", chain);
      end
      invert[chain] = inverts[0];
      longest = length[chain] > longest ? length[chain] : longest;
      total_flops += length[chain];
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
  endtask

  task automatic check_output(int chain, int cycle);
    int index = cycle - length[chain];
    logic expected;
    if (index < 0) return;
    expected = pattern[chain][index] ^ invert[chain];
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      if (errors[chain] <= 4) begin
        $display("FLUSH FAIL chain %0d: scan_out[%0d] is %b at cycle %0d, expected bit %0d of the pattern (%b)",
                 chain, chain, scan_out[chain], cycle, index, expected);
      end
    end
  endtask

  initial begin
    read_chains();
    $display("flush of %s: %0d chains, %0d flops, at least %0d bits a chain", LEVEL, CHAINS,
             total_flops, pattern_bits);

    // Drive each bit in the clock's low phase and sample 1 ns ahead of the rising edge
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom() & 1;
        pattern[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) check_output(chain, cycle);
      #(PERIOD / 2 + 1.0);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        failed_chains++;
        $display("FLUSH FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors[chain],
                 longest + pattern_bits - length[chain], length[chain]);
      end
    end
    if (failed_chains > 0) begin
      $error("FLUSH FAIL %s: %0d of %0d chains", LEVEL, failed_chains, CHAINS);
    end else begin
      $display("FLUSH PASS %s: %0d chains, %0d flops, at least %0d bits a chain", LEVEL, CHAINS, total_flops,
               pattern_bits);
    end
    $finish;
  end

endmodule
