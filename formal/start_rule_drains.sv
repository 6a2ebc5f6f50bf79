// The eight tiles' drains and the drain arbiter, checked for the start rule: a drain command that
// leaves the sequencer only after the previous drain_done reaches every tile while its drain is
// idle, and drain_done is raised only once every tile's drain is idle again.

module start_rule_drains
  import mxu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] stimulus,
  output logic       legal,
  output logic       agree
);

  // Free inputs: the command at the issue register, the layer's position count, and the
  // requantizer's ready, or with the requantizer in place its out_tready
  logic                      command;
  logic [POSITION_WIDTH-1:0] positions_m1;
  logic                      drain_ready;
  logic                      ready_input;

  assign {command, positions_m1, ready_input} = stimulus;

  // Spine and tile delay, as start_rule_delay proves it, and the drain outstanding from the
  // command to its drain_done
  logic                      start;
  logic                      in_flight;
  logic                      single;
  logic                      pending;
  logic [POSITION_WIDTH-1:0] positions_before;
  logic [TILES-1:0]          drain_idle;
  logic                      drain_done;

  drain_command u_command (
    .clk, .rst_n, .command, .position(positions_m1), .drain_done,
    .start, .start_position(), .in_flight, .single, .pending,
    .position_before(positions_before)
  );

  logic drain_valid;
  logic drain_last;

  drain_tiles u_tiles (
    .clk, .rst_n, .start({TILES{start}}), .positions_m1, .drain_ready,
    .drain_valid, .drain_last, .drain_done, .drain_idle
  );

`ifdef OUTPUT
  // Requantizer control, with the words, scales and settings at zero
  logic tile_out_done;

  mxu_requantizer u_requantizer (
    .core_clk(clk), .core_reset_n(rst_n), .core_rst_n(rst_n),
    .cfg_shift('0), .cfg_relu(1'b0), .cfg_scale('0),
    .drain_word('0), .drain_valid, .drain_ready, .drain_channel('0), .drain_last,
    .out_tdata(), .out_tvalid(), .out_tready(ready_input), .out_tlast(), .tile_out_done
  );

  // Output tiles outstanding (commands less tile_out_done pulses), and drains done but not
  // yet out (drain_done pulses less tile_out_done pulses)
  logic [7:0] outstanding;
  logic [7:0] done_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      done_count <= '0;
    end else begin
      outstanding <= outstanding + 8'(command) - 8'(tile_out_done);
      done_count <= done_count + 8'(drain_done) - 8'(tile_out_done);
    end
  end
`else
  assign drain_ready = ready_input;
`endif

  // The sequencer's part of the rule, and a position count held from the cycle before the command
  // until drain_done, or with the requantizer until tile_out_done, as start_rule_launch proves
  logic held;

`ifdef OUTPUT
  assign held = command || outstanding != '0;
`else
  assign held = command || pending;
`endif

  assign legal = !rst_n
                 || (!(command && pending) && !(held && positions_m1 != positions_before));

  // Word counts of the drain in progress, which runs from the cycle after the start to
  // drain_done. A count can be -2 because tile 7's slice may still hold the last two words of
  // the drain before.
  logic in_progress;

  assign in_progress = pending && !in_flight;

  logic signed [9:0] issued [TILES];
  logic signed [9:0] handed [TILES];
  logic signed [9:0] taken [TILES];
  logic [1:0]        slice_words [TILES];
  logic [TILES-1:0]  tile_holds;

  for (genvar t = 0; t < TILES; t++) begin : g_count
    logic                      active;
    logic [POSITION_WIDTH-1:0] position;
    logic [POSITION_WIDTH-1:0] final_position;
    logic [1:0]                bank;
    logic [1:0]                words;
    logic [2:0]                buffered;
    logic                      out_valid;
    logic                      skid_valid;
    logic                      in_ready;

    assign active = u_tiles.g_tile[t].u_drain.active;
    assign position = u_tiles.g_tile[t].u_drain.position;
    assign final_position = u_tiles.g_tile[t].u_drain.final_position;
    assign bank = u_tiles.g_tile[t].u_drain.bank;
    assign words = u_tiles.g_tile[t].u_drain.words;
    assign buffered = 3'(u_tiles.g_tile[t].u_drain.landing)
                      + 3'(u_tiles.g_tile[t].u_drain.queue_count)
                      + 3'(u_tiles.g_tile[t].u_drain.dr_valid);
    assign out_valid = u_tiles.u_arbiter.g_slice[t].u_slice.out_valid;
    assign skid_valid = u_tiles.u_arbiter.g_slice[t].u_slice.skid_valid;
    assign in_ready = u_tiles.u_arbiter.g_slice[t].u_slice.in_ready;

    assign issued[t] = active ? 10'({position, bank}) : 10'(final_position) * 10'sd4 + 10'sd4;
    assign handed[t] = issued[t] - 10'(words);
    assign slice_words[t] = 2'(out_valid) + 2'(skid_valid);
    assign taken[t] = handed[t] - 10'(slice_words[t]);

    // Buffers and slice
    logic local_holds;

    assign local_holds = buffered == 3'(words)
                         && u_tiles.g_tile[t].u_drain.queue_count != 2'd3
                         && (!skid_valid || (out_valid && !in_ready));

    // Read sequence while draining, and idle at the common end position otherwise
    logic sequence_holds;

    assign sequence_holds = in_progress
      ? (final_position == positions_m1
         && handed[t] >= 0
         && (active ? position <= final_position
                    : position == final_position + 1'b1 && bank == '0))
      : (drain_idle[t]
         && position == u_tiles.g_tile[0].u_drain.position
         && bank == '0
         && (t == TILES - 1 || slice_words[t] == '0));

    assign tile_holds[t] = local_holds && sequence_holds;
  end

  // Arbiter order: for each position the arbiter takes four words from every tile in turn
  logic [TILES-2:0]  order_holds;
  logic [2:0]        arbiter_tile;
  logic [1:0]        arbiter_word;

  assign arbiter_tile = u_tiles.u_arbiter.tile;
  assign arbiter_word = u_tiles.u_arbiter.word;

  for (genvar t = 0; t < TILES - 1; t++) begin : g_order
    logic signed [9:0] lead;

    assign lead = arbiter_tile == 3'(t) ? 10'(arbiter_word)
                : arbiter_tile == 3'(t + 1) ? 10'sd4 - 10'(arbiter_word)
                : 10'sd0;
    assign order_holds[t] = taken[t] - taken[t+1] == lead;
  end

  logic signed [9:0] last_offset;

  assign last_offset = taken[TILES-1] - (arbiter_tile == 3'(TILES - 1) ? 10'(arbiter_word) : 10'sd0);

  // Completion count, at tile 7's port
  logic signed [9:0] counted;
  logic        [7:0] tail;
  logic signed [9:0] drain_words;

  logic              leftover_allowed;

  assign counted = handed[TILES-1];
  assign leftover_allowed = 1'b1;
  assign tail = {u_tiles.u_arbiter.tail_position, u_tiles.u_arbiter.tail_word};
  assign drain_words = 10'(positions_m1) * 10'sd4 + 10'sd4;

  logic arbiter_holds;

  assign arbiter_holds = in_progress
    ? (&order_holds
       && last_offset[1:0] == 2'd0
       && (drain_done
           ? (tail == '0 && counted == drain_words)
           : (counted == 10'(tail) && u_tiles.u_arbiter.tail_position <= positions_m1)))
    : (tail == '0
       && ((leftover_allowed && arbiter_tile == 3'(TILES - 1) && slice_words[TILES-1] != '0
            && 3'(arbiter_word) == 3'd4 - 3'(slice_words[TILES-1]))
           || (arbiter_tile == '0 && arbiter_word == '0 && slice_words[TILES-1] == '0)));

`ifdef OUTPUT
  // Output side. The arbiter's position follows tile 7's taken count, the requantizer keeps the
  // phase of each beat, and every last word in flight belongs to a drain whose drain_done has
  // come (release 1.0 raises it while the word still waits in tile 7's slice).
  logic [4:0] stage_valid;
  logic [4:0] stage_last;
  logic [1:0] pair_count;
  logic       beat_last;
  logic [2:0] stage_words;
  logic [3:0] lasts;
  logic [4:0] phase_holds;

  assign stage_valid = u_requantizer.stage_valid;
  assign stage_last = u_requantizer.stage_last;
  assign pair_count = u_requantizer.u_packer.pair_count;
  assign beat_last = u_requantizer.u_packer.beat_valid && u_requantizer.u_packer.out_tlast;

  always_comb begin
    stage_words = '0;
    lasts = 4'(beat_last) + 4'(tile_out_done);
    for (int i = 0; i < 5; i++) begin
      stage_words = stage_words + 3'(stage_valid[i]);
      lasts = lasts + 4'(stage_valid[i] && stage_last[i]);
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_phase
    logic [2:0] behind;

    always_comb begin
      behind = '0;
      for (int j = 0; j < i; j++) begin
        behind = behind + 3'(stage_valid[j]);
      end
    end

    assign phase_holds[i] = !(stage_valid[i] && stage_last[i]) || behind[1:0] == arbiter_word;
  end

  logic signed [9:0] position_count;
  logic              leftover;

  assign position_count = 10'(u_tiles.u_arbiter.position) * 10'sd4
                          + (arbiter_tile == 3'(TILES - 1) ? 10'(arbiter_word) : 10'sd0);

  assign leftover = in_progress ? (taken[TILES-1] < 0 || drain_done) : slice_words[TILES-1] != '0;

  logic output_holds;

  assign output_holds = (in_progress
                         ? (u_tiles.u_arbiter.position <= positions_m1
                            && (taken[TILES-1] == position_count
                                || taken[TILES-1] == position_count - drain_words
                                || taken[TILES-1] == position_count + drain_words))
                         : u_tiles.u_arbiter.position
                           == (slice_words[TILES-1] != '0 ? positions_m1 : '0))
                        && 2'(stage_words + 3'(pair_count)) == arbiter_word
                        && &phase_holds
                        && 10'(done_count) + 10'(drain_done) == 10'(lasts) + 10'(leftover)
                        && outstanding == done_count + 8'(pending)
                        && (!tile_out_done || outstanding != '0);
`else
  logic output_holds;

  assign output_holds = 1'b1;
`endif

  // The start rule, every drain idle between drains, and drain_done only for a started drain,
  // with the counts above, which make the rule inductive
  logic all_idle;

  assign all_idle = &drain_idle;

`ifdef OUTPUT_ONLY
  assign agree = !rst_n || !tile_out_done || outstanding != '0;
`elsif RULE_ONLY
  assign agree = !rst_n || !start || all_idle;
`else
  assign agree = !rst_n
                 || ((!start || all_idle)
                     && (pending || all_idle)
                     && (!drain_done || in_progress)
                     && single
                     && (pending || !in_flight)
                     && &tile_holds
                     && arbiter_holds
                     && output_holds);

`endif

endmodule
