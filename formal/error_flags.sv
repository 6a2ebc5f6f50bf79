// The sticky error flags against CLEAR (interface, Requests that meet): an error raised in a
// cycle reads as set from the next cycle on, whether or not a CLEAR lands in the same cycle,
// and a set flag stays set until a write to CTRL. The bus, errors and layer strobes are free.
// With CHECK_PARITY the 64 parity flags are held to the same rule, which only B1's register
// block keeps on its own: release 1.0 leaves the parity flags' memory to the tiles.

module error_flags (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [117:0] stimulus,
  output logic         legal,
  output logic         agree
);

  localparam logic [9:0] ADDRESS_CTRL      = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0] ADDRESS_PARITY_LO = 10'h008;
  localparam logic [9:0] ADDRESS_PARITY_HI = 10'h009;

  logic        bus_access;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic [3:0]  bus_strobe;
  logic        launch;
  logic        busy;
  logic        layer_done;
  logic [2:0]  errors;
  logic [63:0] parity_error;

  assign {bus_access, bus_write, bus_address, bus_write_data, bus_strobe, launch, busy, layer_done,
          errors, parity_error} = stimulus;

  logic [31:0] bus_read_data;

  mxu_registers u_registers (
    .core_clk(clk), .core_reset_n(rst_n), .scan_en(1'b0),
    .bus_access, .bus_write, .bus_address, .bus_write_data, .bus_strobe,
    .bus_read_data, .bus_error(),
    .launch, .busy, .layer_done,
    .act_framing_error(errors[0]), .wgt_format_error(errors[1]), .wgt_length_error(errors[2]),
    .parity_error, .parity_clear(), .start_pending(),
    .cfg_positions_m1(), .cfg_sets_m1(), .cfg_tiles_m1(), .cfg_shift(), .cfg_relu(), .cfg_scale()
  );

  // Flags that must read as set: raised in the last cycle, or set before it with no CTRL write
  // in it. Any CTRL write counts as a possible CLEAR, so this is a lower bound.
  logic        ctrl_write;
  logic [2:0]  flags_due = '0;
  logic [63:0] parity_due = '0;

  assign ctrl_write = bus_access && bus_write && bus_address == ADDRESS_CTRL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_due  <= '0;
      parity_due <= '0;
    end else begin
      flags_due  <= errors | (ctrl_write ? 3'b000 : flags_due);
      parity_due <= parity_error | (ctrl_write ? '0 : parity_due);
    end
  end

  // Checks on reads
  logic flags_read;
  logic parity_read;

  always_comb begin
    flags_read  = (bus_read_data[5:3] & flags_due) == flags_due;
    parity_read = 1'b1;
`ifdef CHECK_PARITY
    flags_read = flags_read && (bus_read_data[2] || parity_due == '0);
    if (bus_address == ADDRESS_PARITY_LO) begin
      parity_read = (bus_read_data & parity_due[31:0]) == parity_due[31:0];
    end
    if (bus_address == ADDRESS_PARITY_HI) begin
      parity_read = (bus_read_data & parity_due[63:32]) == parity_due[63:32];
    end
`endif
  end

  assign legal = 1'b1;
  assign agree = !rst_n || ((bus_address != ADDRESS_STATUS || flags_read) && parity_read);

endmodule
