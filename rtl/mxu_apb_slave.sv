// APB4 slave in apb_clk, the bus half of the register crossing.
// An access is captured into holding registers and passed to the core by a four-phase
// request and acknowledge, and its read data is captured here before pready. While the
// synchronized core-alive flag is low, or the core does not answer in time, the access ends
// with an error. After a reset we let the synchronizers refill and wait for the acknowledge
// of any cut access to drop.
module mxu_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_write_data,
  output logic [3:0]  hold_strobe,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic        core_alive,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       settle_count;
  logic [3:0] wait_count;
  logic       acknowledge_sync;
  logic       alive_sync;
  logic       start;
  logic       ready_q;

  // Synchronizers
  mxu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk    (apb_clk),
    .rst_n  (apb_reset_n),
    .d      (acknowledge),
    .q      (acknowledge_sync)
  );

  mxu_sync #(.WIDTH(1)) u_alive_sync (
    .clk    (apb_clk),
    .rst_n  (apb_reset_n),
    .d      (core_alive),
    .q      (alive_sync)
  );

  // Holding registers
  assign start = (state == IDLE) && apb_psel && !acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_address    <= apb_paddr[11:2];
      hold_write_data <= apb_pwdata;
      hold_strobe     <= apb_pstrb;
      hold_write      <= apb_pwrite;
    end
  end

  // Access state
  // The wait limit only matters for a core reset shorter than the specified minimum, which
  // the alive flag can miss. The core then never answers, so we end the access with an error.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state        <= SETTLE;
      settle_count <= 1'b0;
      wait_count   <= '0;
      request      <= 1'b0;
      ready_q      <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            if (alive_sync) begin
              request    <= 1'b1;
              wait_count <= '0;
              state      <= WAIT;
            end else begin
              ready_q     <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= RESPOND;
            end
          end
        end

        WAIT: begin
          wait_count <= wait_count + 4'd1;
          if (!alive_sync || wait_count == 4'hf) begin
            request     <= 1'b0;
            ready_q     <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= RESPOND;
          end else if (acknowledge_sync) begin
            request     <= 1'b0;
            ready_q     <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata  <= core_read_data;
            state       <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_penable) begin
            ready_q     <= 1'b0;
            apb_pslverr <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // pready falls with the pin, ahead of the synchronized reset
  assign apb_pready = ready_q & apb_rst_n;

endmodule
