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

  // Free inputs: the command at the issue register, the layer's position count and the
  // requantizer's ready
  logic                      command;
  logic [POSITION_WIDTH-1:0] positions_m1;
  logic                      drain_ready;

  assign {command, positions_m1, drain_ready} = stimulus;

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

  drain_tiles u_tiles (
    .clk, .rst_n, .start({TILES{start}}), .positions_m1, .drain_ready,
    .drain_valid(), .drain_done, .drain_idle
  );

  // The sequencer's part of the rule, and a position count held from the cycle before the command
  // until drain_done, as the layer registers hold it
  assign legal = !rst_n
                 || (!(command && pending)
                     && !((command || pending) && positions_m1 != positions_before));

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

  // Completion count, at tile 7's port in release 1.0 and at the arbiter's take in B1
  logic signed [9:0] counted;
  logic        [7:0] tail;
  logic signed [9:0] drain_words;

  logic              leftover_allowed;

`ifdef DONE_AT_TAKE
  assign counted = taken[TILES-1];
  assign leftover_allowed = 1'b0;
`else
  assign counted = handed[TILES-1];
  assign leftover_allowed = 1'b1;
`endif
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

  // The start rule, every drain idle between drains, and drain_done only for a started drain,
  // with the counts above, which make the rule inductive
  logic all_idle;

  assign all_idle = &drain_idle;

`ifdef RULE_ONLY
  assign agree = !rst_n || !start || all_idle;
`else
  assign agree = !rst_n
                 || ((!start || all_idle)
                     && (pending || all_idle)
                     && (!drain_done || in_progress)
                     && single
                     && (pending || !in_flight)
                     && &tile_holds
                     && arbiter_holds);

`endif

endmodule
