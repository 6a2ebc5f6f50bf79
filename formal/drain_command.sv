// A drain command on its way from the issue register to the tiles' drains, and the drain it
// leaves outstanding until drain_done

module drain_command
  import mxu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      command,
  input  logic [POSITION_WIDTH-1:0] position,
  input  logic                      drain_done,
  output logic                      start,
  output logic [POSITION_WIDTH-1:0] start_position,
  output logic                      in_flight,
  output logic                      single,
  output logic                      pending,
  output logic [POSITION_WIDTH-1:0] position_before
);

  // Two spine stages, the tile's input register and its sideband line up to the drain tap
  localparam int COMMAND_DELAY = SPINE_LATENCY - 2 + 1 + LAST_READ_STAGE;

  logic [COMMAND_DELAY-1:0]                     command_line;
  logic [COMMAND_DELAY-1:0][POSITION_WIDTH-1:0] position_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_line <= '0;
    end else begin
      command_line <= {command_line[COMMAND_DELAY-2:0], command};
    end
    position_line <= {position_line[COMMAND_DELAY-2:0], position};
    position_before <= position;
  end

  assign start = command_line[COMMAND_DELAY-1];
  assign start_position = position_line[COMMAND_DELAY-1];
  assign in_flight = command_line != '0;
  assign single = (command_line & (command_line - 1'b1)) == '0;

  // A drain_done in the command's own cycle counts for that command, as the sequencer's
  // interlock is set by then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending || command) && !drain_done;
    end
  end

endmodule
