// Control outputs of a final netlist after the shortest legal reset from an all-X start
`timescale 1ns/10ps

module reset_x_tb;

  import netlist_level::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER = 80;

  bit core_clk = 1'b0;
  bit apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  wire [CHAINS-1:0] scan_out;
  wire [CONTROLS-1:0] controls;
  wire [DATA_BITS-1:0] data;

  // Functional mode with idle inputs
  netlist_harness dut (
    .core_clk   (core_clk),
    .apb_clk    (apb_clk),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({CHAINS{1'b0}}),
    .scan_out   (scan_out),
    .controls   (controls),
    .data       (data)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The APB clock is offset by 1.3 ns so that no edge of one clock meets an edge of the other
  initial begin
    #1.3;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  int first_x [CONTROLS];
  int core_cycles = 0;
  int apb_cycles = 0;
  int release_cycle = 0;
  bit released = 1'b0;
  int undefined_outputs = 0;

  always @(posedge core_clk) core_cycles++;
  always @(posedge apb_clk) apb_cycles++;

  // Sample every control output in the low phase of core_clk once the resets are released
  always @(negedge core_clk) begin
    if (released) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && first_x[index] < 0) begin
          first_x[index] = core_cycles - release_cycle;
        end
      end
    end
  end

  initial begin
    for (int index = 0; index < CONTROLS; index++) first_x[index] = -1;
    #0.1;
    $display("reset of %s: %0d of %0d control outputs undefined at the start", LEVEL,
             $countbits(controls, 1'bx, 1'bz), CONTROLS);

    // Both resets are held from time 0 for the specification's minimum, 20 ns
    #(CORE_RESET_CYCLES * CORE_PERIOD + 0.1);
    if (core_cycles < CORE_RESET_CYCLES || apb_cycles < APB_RESET_CYCLES) begin
      $fatal(1, "RESET FAIL only %0d core_clk and %0d apb_clk edges in reset", core_cycles, apb_cycles);
    end
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    release_cycle = core_cycles;
    released = 1'b1;
    $display("reset of %s: released at %0.1f ns after %0d core_clk and %0d apb_clk edges", LEVEL, $realtime,
             core_cycles, apb_cycles);

    repeat (CYCLES_AFTER) @(posedge core_clk);
    @(negedge core_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (first_x[index] >= 0) begin
        undefined_outputs++;
        $display("RESET FAIL %s is %b, first undefined in core_clk cycle %0d after the release",
                 control_name(index), controls[index], first_x[index]);
      end else begin
        $display("  %s = %b", control_name(index), controls[index]);
      end
    end
    $display("data outputs still undefined: %0d of %0d bits", $countbits(data, 1'bx, 1'bz), DATA_BITS);

    if (undefined_outputs > 0) begin
      $error("RESET FAIL %s: %0d of %0d control outputs undefined after reset", LEVEL, undefined_outputs,
             CONTROLS);
    end else begin
      $display("RESET PASS %s: %0d control outputs defined for %0d core_clk cycles after reset", LEVEL,
               CONTROLS, CYCLES_AFTER);
    end
    $finish;
  end

endmodule
