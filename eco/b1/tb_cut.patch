--- a/tb/mxu_cluster_tb.sv
+++ b/tb/mxu_cluster_tb.sv
@@ -1360,6 +1360,119 @@
     cut_case(30, 1'b0, CUT_DROPPED_SET);
     cut_case(2, 2);
     cut_case(70, 1'b0, CUT_DICTIONARY, 1'b1);
+
+    // Cuts of four beats or more, which release 1.0 carried into the next packet's count
+    cut_case(4, 1'b0);
+    cut_case(9, 1'b0);
+    cut_case(30, 1'b0);
+    cut_case(30, 1'b1);
+    cut_case(30, 2);
+    cut_case(30, 1'b0, CUT_EXTRA_SET);
+    cut_case(30, 1'b0, CUT_LATE_SET);
+    cut_series(24);
+    settle_and_check();
+  endtask
+
+  // Short cuts in a row, one-set layers each cut after 1 to 3 beats. Every cut leaves a word in tiles 0
+  // and 1, and release 1.0 kept these words across headers, so 24 cuts put those tiles three sets ahead
+  // and the next set overflowed their count.
+  task automatic cut_series(int count);
+    bit stage_scales;
+    layer_spec previous;
+    layer_spec layer;
+    bit [31:0] status;
+    apb_result_t result;
+    note($sformatf("%0d packets cut after 1 to 3 beats", count));
+    stage_scales = cut_scales == null;
+    previous = cut_case_layer(1, 4, 1);
+    finish_layer(previous);
+    if (stage_scales)
+      cut_scales = previous;
+    send_weights(previous);
+    send_vectors(previous);
+    launch(previous, stage_scales);
+
+    // Slot 0 of each cut layer is the previous one's where no beat came
+    for (int i = 0; i < count; i++) begin
+      layer = cut_case_layer(1, 1, 1);
+      layer.send_dictionary = 1'b0;
+      layer.copy_dictionary(previous);
+      layer.cut_short(i % 3 + 1, previous, 0);
+      finish_layer(layer);
+      send_weights(layer);
+      send_vectors(layer);
+      launch(layer, 1'b0);
+      registers.wgt_length = 1'b1;
+      previous = layer;
+    end
+    wait_layer_out(previous);
+    reg_write(ADDRESS_CTRL, CTRL_CLEAR, 4'h1, result);
+
+    layer = cut_case_layer(4, 16, 2);
+    layer.relu = 1'b0;
+    finish_layer(layer);
+    send_weights(layer, 100, 10);
+    send_vectors(layer, 10, 3);
+    launch(layer, 1'b0);
+    wait_layer_out(layer);
+    read_status(status);
+    check_weight_flags(layer, status, 1'b0, 1'b0);
+  endtask
+
+  // A series of short cuts on its own
+  task automatic test_cut_series();
+    int count;
+    if (!$value$plusargs("count=%d", count))
+      count = 24;
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    initial_reset();
+    cut_series(count);
+    settle_and_check();
+  endtask
+
+  // One cut case on its own, in the last set unless +extra, +late, +dropped, +dictionary or +header
+  // places it elsewhere. +streamed gives the output tiles of a streamed cut layer, and +following=1
+  // makes the following layer streamed.
+  task automatic test_cut();
+    int cut;
+    int streamed;
+    int extra;
+    int late;
+    int dropped;
+    int dictionary;
+    int header;
+    int following;
+    cut_place_t place;
+    if (!$value$plusargs("cut=%d", cut))
+      cut = 30;
+    if (!$value$plusargs("streamed=%d", streamed))
+      streamed = 0;
+    if (!$value$plusargs("extra=%d", extra))
+      extra = 0;
+    if (!$value$plusargs("late=%d", late))
+      late = 0;
+    if (!$value$plusargs("dropped=%d", dropped))
+      dropped = 0;
+    if (!$value$plusargs("dictionary=%d", dictionary))
+      dictionary = 0;
+    if (!$value$plusargs("header=%d", header))
+      header = 0;
+    if (!$value$plusargs("following=%d", following))
+      following = 0;
+    place = header != 0 ? CUT_HEADER : dictionary != 0 ? CUT_DICTIONARY : dropped != 0 ? CUT_DROPPED_SET
+          : late != 0 ? CUT_LATE_SET : extra != 0 ? CUT_EXTRA_SET : CUT_LAST_SET;
+    if (place == CUT_HEADER)
+      cut = 0;
+    else if (place == CUT_DICTIONARY && (cut < 1 || cut > DICTIONARY_BEATS))
+      fail($sformatf("+cut=%0d is outside 1 to %0d", cut, DICTIONARY_BEATS));
+    else if (place != CUT_DICTIONARY && (cut <= (place == CUT_LATE_SET ? LATE_BEATS : 0) || cut >= SET_BEATS))
+      fail($sformatf("+cut=%0d is outside %0d to %0d", cut, place == CUT_LATE_SET ? LATE_BEATS + 1 : 1,
+                     SET_BEATS - 1));
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    initial_reset();
+    cut_case(cut, streamed, place, following != 0);
     settle_and_check();
   endtask
 
@@ -2485,6 +2598,8 @@
       "parity": test_parity();
       "stall": test_stall();
       "packet": test_packet();
+      "cut": test_cut();
+      "cut_series": test_cut_series();
       "wrap": test_wrap();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
