// Packs requantized channel pairs into 64-bit output beats, four pairs a beat
module mxu_out_packer (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [15:0] result_pair,
  input  logic        result_last,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic        tile_out_done
);

  logic [1:0]  pair_count;
  logic [47:0] assembly;
  logic        beat_valid;
  logic        result_take;
  logic        beat_take;

  // The fourth pair waits for an empty output register, so out_tready stays out of the
  // pipeline's ready path.
  assign result_ready = (pair_count != 2'd3) || !beat_valid;
  assign result_take  = result_valid && result_ready;

  // out_tvalid falls with the pin, ahead of the synchronized reset. The internal handshake
  // leaves the pin out, because that reset clears the beat at the next edge anyway.
  assign out_tvalid = beat_valid && core_rst_n;
  assign beat_take  = beat_valid && out_tready;

  // Beat assembly
  // Each pair has a fixed slice. Yosys turns a part-select at a variable offset into a shift
  // by a negative amount, and Verilator simulates that netlist as if the shift were zero.
  always_ff @(posedge core_clk) begin
    if (result_take) begin
      case (pair_count)
        2'd0: assembly[15:0] <= result_pair;
        2'd1: assembly[31:16] <= result_pair;
        2'd2: assembly[47:32] <= result_pair;
        2'd3: begin
          out_tdata <= {result_pair, assembly};
          out_tlast <= result_last;
        end
      endcase
    end
  end

  // Beat handshake
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pair_count    <= '0;
      beat_valid    <= 1'b0;
      tile_out_done <= 1'b0;
    end else begin
      if (result_take) begin
        pair_count <= pair_count + 2'd1;
      end
      if (result_take && pair_count == 2'd3) begin
        beat_valid <= 1'b1;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end
      tile_out_done <= beat_take && out_tlast;
    end
  end

  // Stream checks
  out_valid_held : assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !core_reset_n)
    out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tlast)
  );

  last_on_fourth_pair : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    result_take && result_last |-> pair_count == 2'd3
  );

endmodule
