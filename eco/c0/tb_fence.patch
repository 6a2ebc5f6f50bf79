--- a/tb/mxu_bench_pkg.sv
+++ b/tb/mxu_bench_pkg.sv
@@ -172,10 +172,14 @@
     int drain_cycles;
   } vector_entry_t;
 
+  // set is the stream set of a weight set's beat, and -1 for the header and the dictionary
   typedef struct {
     bit [63:0] data;
     bit last;
     int gap;
+    int layer;
+    int set;
+    int beat;
   } weight_entry_t;
 
   typedef struct {
@@ -669,6 +673,9 @@
       entry.data = {55'h0, reserved_header_bit, 7'h0, send_dictionary};
       entry.last = header_cut;
       entry.gap = 0;
+      entry.layer = id;
+      entry.set = -1;
+      entry.beat = 0;
       beats.push_back(entry);
       if (header_cut)
         return beats;
@@ -677,6 +684,7 @@
           entry.data = dictionary_beat(b);
           entry.gap = rng.chance(gap_percent) ? rng.range(1, gap_max) : 0;
           entry.last = b == dictionary_cut - 1;
+          entry.beat = b;
           beats.push_back(entry);
         end
       for (int g = 0; g < carried_sets(); g++) begin
@@ -685,6 +693,8 @@
           entry.data = g < stream_sets() ? set_beat(g, b) : {random_word(rng), random_word(rng)};
           entry.gap = rng.chance(gap_percent) ? rng.range(1, gap_max) : 0;
           entry.last = g == carried_sets() - 1 && b == set_beats - 1;
+          entry.set = g;
+          entry.beat = b;
           beats.push_back(entry);
         end
       end
--- a/tb/mxu_cluster_tb.sv
+++ b/tb/mxu_cluster_tb.sv
@@ -229,6 +229,22 @@
   int wgt_wait = 0;
   longint beats_taken = 0;
 
+  // Cycles of each set's first and last beat at the pins, by layer and stream set
+  longint first_set_beat_cycle[int];
+  longint last_set_beat_cycle[int];
+
+  function automatic int set_key(int layer, int set);
+    return layer * 4096 + set;
+  endfunction
+
+  function automatic void beat_taken(weight_entry_t entry);
+    if (entry.layer <= 0 || entry.set < 0)
+      return;
+    if (entry.beat == 0)
+      first_set_beat_cycle[set_key(entry.layer, entry.set)] = cycle;
+    last_set_beat_cycle[set_key(entry.layer, entry.set)] = cycle;
+  endfunction
+
   initial begin : wgt_driver
     wgt_tvalid = 1'b0;
     wgt_tdata = '0;
@@ -237,6 +253,7 @@
       @(posedge core_clk);
       if (wgt_busy && wgt_tvalid === 1'b1 && wgt_tready === 1'b1 && core_rst_n === 1'b1) begin
         beats_taken++;
+        beat_taken(wgt_current);
         held_taken(HELD_WEIGHTS);
         wgt_busy = 1'b0;
         wgt_wait = 0;
@@ -2181,6 +2198,225 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Extra sets against the fence
+
+  // A resident layer (P = 9, S = 6, one output tile) whose packet carries 10 sets. Its own sets land
+  // before START, and its extra sets wait until the first vector of set 4, which carries the last
+  // reload, has been held at the pins. Set 6's first beat then goes in at an offset from that vector,
+  // so that its last words land before, in or after the cycle in which the fence opens (specification,
+  // Packets with the wrong number of sets). The fence opens 16 cycles after the reload is issued, and
+  // a set needs 32 beats and the landing, so the sweep reaches well past the fence's cycle on both sides.
+  localparam int FENCE_POSITIONS = 9;
+  localparam int FENCE_SETS = 6;
+  localparam int FENCE_PACKET_SETS = 10;
+  localparam int FENCE_EARLIEST = -30;
+  localparam int FENCE_LATEST = 27;
+  // The late packet comes this many cycles after its layer's START, so that its preload and first
+  // vector wait for its own landings
+  localparam int FENCE_PACKET_DELAY = 20;
+
+  layer_spec fence_base = null;
+
+  // Every layer after the first carries no dictionary and uses the first one's scales
+  function automatic layer_spec fence_layer(int positions, int sets, int tiles);
+    layer_spec layer;
+    layer = make_layer(positions, sets, tiles, PROFILE_NORMAL, fence_base);
+    layer.scale = fence_base.scale;
+    return layer;
+  endfunction
+
+  // 1 when reading the set from its slot as source left it would change a result of the layer, so
+  // that the beat checks see a read made before the set has landed
+  function automatic bit stale_set_tells(layer_spec layer, int set, layer_spec source);
+    layer_spec stale;
+    output_queue_t right;
+    output_queue_t wrong;
+    stale = new layer;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      stale.bank_word[set * CHANNELS + channel] = source.bank_word[set * CHANNELS + channel];
+    stale.compute_sums();
+    right = layer.output_beats();
+    wrong = stale.output_beats();
+    foreach (right[i])
+      if (right[i].data != wrong[i].data)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A layer's first vector is taken once set 1 has landed (set 0 in a one-set layer), so never in or
+  // before the cycle of that set's last beat (Snowfall-MXU interface, Activation stream)
+  function automatic void check_first_vector(layer_spec layer);
+    int set;
+    int vector_key;
+    int beat_key;
+    set = layer.stream_sets() > 1 ? 1 : 0;
+    vector_key = tile_key(layer.id, 0);
+    beat_key = set_key(layer.id, set);
+    if (!first_vector_cycle.exists(vector_key) || !last_set_beat_cycle.exists(beat_key))
+      fail($sformatf("layer %0d: no cycle recorded for its first vector or its set %0d", layer.id, set));
+    else if (first_vector_cycle[vector_key] <= last_set_beat_cycle[beat_key])
+      fail($sformatf("layer %0d's first vector was taken in cycle %0d, and the last beat of its set %0d only in cycle %0d",
+                     layer.id, first_vector_cycle[vector_key], set, last_set_beat_cycle[beat_key]));
+  endfunction
+
+  // The held vectors go in, and the held weight beats offset cycles later (earlier when negative).
+  // The offset is measured at the pins, from the first held vector's transfer to extra set 6's first beat.
+  task automatic fence_release(layer_spec layer, int offset, output longint measured);
+    longint start;
+    held_watch = HELD_VECTORS;
+    @(posedge core_clk);
+    fork
+      begin
+        repeat (offset < 0 ? -offset : 0)
+          @(posedge core_clk);
+        #(ns(core_period / 10));
+        while (held_vectors.size() > 0)
+          act_queue.push_back(held_vectors.pop_front());
+      end
+      begin
+        repeat (offset > 0 ? offset : 0)
+          @(posedge core_clk);
+        #(ns(core_period / 10));
+        while (held_weights.size() > 0)
+          wgt_queue.push_back(held_weights.pop_front());
+      end
+    join
+    start = cycle;
+    while ((held_watch != HELD_NONE || !first_set_beat_cycle.exists(set_key(layer.id, FENCE_SETS)))
+           && cycle - start < 2000)
+      @(posedge core_clk);
+    if (held_watch != HELD_NONE || !first_set_beat_cycle.exists(set_key(layer.id, FENCE_SETS))) begin
+      fail($sformatf("layer %0d: the held vector or extra set %0d was never taken", layer.id, FENCE_SETS));
+      held_watch = HELD_NONE;
+      measured = offset;
+    end else begin
+      measured = first_set_beat_cycle[set_key(layer.id, FENCE_SETS)] - held_take_cycle;
+    end
+  endtask
+
+  // One offset. The following layer (ReLU off, which would hide a wrong negative sum at 0) is either
+  // P = 3, S = 2 with its packet sent after its START, or streamed (P = 1, S = 257) with its packet
+  // queued right behind the extra sets. Each must read only its own sets, with no flag. Its preload
+  // and first vector must wait for its own sets 0 and 1: the results must tell each of those sets from
+  // its slot as the extra layer left it, and the first vector must come after set 1's last beat.
+  task automatic fence_case(int offset, bit streamed_following);
+    layer_spec extra;
+    layer_spec following;
+    weight_entry_t beats[$];
+    vector_entry_t vectors[$];
+    bit [31:0] status;
+    apb_result_t result;
+    longint measured;
+    longint start;
+    int reload_vector;
+    string following_kind;
+    // A choice between two literals is a packed value, which Verilator prints padded
+    following_kind = streamed_following ? "a streamed layer" : "a late packet's layer";
+    note($sformatf("extra set %0d at offset %0d from the last reload's vector, then %s", FENCE_SETS, offset,
+                   following_kind));
+    extra = fence_layer(FENCE_POSITIONS, FENCE_SETS, 1);
+    extra.packet_sets = FENCE_PACKET_SETS;
+    finish_layer(extra);
+    following = streamed_following ? fence_layer(1, 257, 1) : fence_layer(3, 2, 1);
+    following.relu = 1'b0;
+    finish_layer(following);
+    // A shift of 0 to 3 saturates nearly every result of the streamed layer, so the shift is drawn
+    // again until its results tell its sets 0 and 1 from the slots as the extra layer left them
+    for (int tries = 0; tries < 8 && !(stale_set_tells(following, 0, extra) && stale_set_tells(following, 1, extra));
+         tries++)
+      following.choose_shift(rng);
+    for (int set = 0; set < 2; set++)
+      if (!stale_set_tells(following, set, extra))
+        fail($sformatf("layer %0d: no result tells its set %0d from slot %0d as layer %0d left it", following.id,
+                       set, set, extra.id));
+
+    beats = extra.weight_beats(rng, 0, 0);
+    foreach (beats[i])
+      if (beats[i].set < FENCE_SETS)
+        wgt_queue.push_back(beats[i]);
+      else
+        held_weights.push_back(beats[i]);
+    if (streamed_following) begin
+      beats = following.weight_beats(rng, 0, 0);
+      foreach (beats[i])
+        held_weights.push_back(beats[i]);
+    end
+    reload_vector = (FENCE_SETS - 2) * FENCE_POSITIONS;
+    vectors = extra.vector_beats(rng, 0, 0, 1'b0);
+    foreach (vectors[i])
+      if (i < reload_vector)
+        act_queue.push_back(vectors[i]);
+      else
+        held_vectors.push_back(vectors[i]);
+    registers.settled = 1'b0;
+    wait_weights_sent();
+    repeat (100)
+      @(posedge core_clk);
+    launch(extra, 1'b0);
+    registers.wgt_length = 1'b1;
+
+    // Set 3's last vector taken, the sequencer waits at set 4's first slot
+    start = cycle;
+    while (!vectors_idle() && cycle - start < 5000)
+      @(posedge core_clk);
+    repeat (20)
+      @(posedge core_clk);
+    fence_release(extra, offset, measured);
+    if (measured != offset)
+      fail($sformatf("layer %0d: extra set %0d came at offset %0d, not %0d", extra.id, FENCE_SETS, measured, offset));
+
+    wait_layer_out(extra);
+    read_status(status);
+    check_weight_flags(extra, status, 1'b0, 1'b1);
+    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
+    send_vectors(following);
+    launch(following, 1'b0);
+    if (!streamed_following) begin
+      repeat (FENCE_PACKET_DELAY)
+        @(posedge core_clk);
+      send_weights(following);
+    end
+    wait_layer_out(following);
+    read_status(status);
+    check_weight_flags(following, status, 1'b0, 1'b0);
+    check_first_vector(extra);
+    check_first_vector(following);
+  endtask
+
+  // Every offset from FENCE_EARLIEST to FENCE_LATEST with each following layer, or +offset alone, or
+  // +offset with +span offsets either side, and +streamed=0 or 1 for one following layer
+  task automatic test_fence();
+    int low;
+    int high;
+    int span;
+    int streamed;
+    ready_mode = READY_ALWAYS;
+    initial_reset();
+    if ($value$plusargs("offset=%d", low)) begin
+      high = low;
+      if ($value$plusargs("span=%d", span)) begin
+        low -= span;
+        high += span;
+      end
+    end else begin
+      low = FENCE_EARLIEST;
+      high = FENCE_LATEST;
+    end
+    if (!$value$plusargs("streamed=%d", streamed))
+      streamed = -1;
+    fence_base = make_layer(8, 16, 1, PROFILE_NORMAL);
+    finish_layer(fence_base);
+    launch_and_wait(fence_base);
+    for (int offset = low; offset <= high; offset++) begin
+      if (streamed != 1)
+        fence_case(offset, 1'b0);
+      if (streamed != 0)
+        fence_case(offset, 1'b1);
+    end
+    settle_and_check();
+  endtask
+
+  // ---------------------------------------------------------------------
   // Reset tests
 
   // A layer small enough to run after every reset
@@ -2586,7 +2822,10 @@
       "workload": budget_cycles = 60000;
       "streamed": budget_cycles = 300000;
       // B1's packet run adds the cuts that release 1.0 fails, about 190,000 cycles, so twice that
-      "packet": budget_cycles = 400000;
+      // With +fence the packet run ends with the fence cases of +offset and +span, about 5,000 cycles each
+      "packet": budget_cycles = $test$plusargs("fence") ? 600000 : 400000;
+      // The fence sweep's 116 cases take about 600,000 cycles, most of them in the streamed layers, so twice that
+      "fence": budget_cycles = 1200000;
       "wrap": budget_cycles = 8000000;
       default: budget_cycles = 150000;
     endcase
@@ -2607,9 +2846,14 @@
       "sequence": test_sequence();
       "parity": test_parity();
       "stall": test_stall();
-      "packet": test_packet();
+      "packet": begin
+        test_packet();
+        if ($test$plusargs("fence"))
+          test_fence();
+      end
       "cut": test_cut();
       "cut_series": test_cut_series();
+      "fence": test_fence();
       "wrap": test_wrap();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
