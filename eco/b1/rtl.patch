--- a/rtl/mxu_weight_router.sv
+++ b/rtl/mxu_weight_router.sv
@@ -347,9 +347,14 @@
 
   // Landed sets
   // Words land in order, and a layer's dictionary words go ahead of its bank
-  // words, so the first credits back are the dictionary's.
+  // words, so the first credits back are the dictionary's. A set cut short by
+  // wgt_tlast leaves its tiles' word counts part-way, so the next header
+  // clears them. Every word of the earlier packet has landed by then.
+  logic             packet_start;
   logic [TILES-1:0] tile_ahead;
 
+  assign packet_start = head_take & (phase == HEADER);
+
   assign all_landed = &tile_ahead;
 
   for (genvar t = 0; t < TILES; t++) begin : g_landing
@@ -374,10 +379,15 @@
         tile_sets    <= '0;
       end else begin
         dict_pending <= dict_pending + 2'(dict_send) - 2'(dict_credit);
-        if (bank_credit) begin
-          bank_words <= tile_landed ? 3'd0 : bank_words + 3'd1;
+        if (packet_start) begin
+          bank_words <= '0;
+          tile_sets  <= '0;
+        end else begin
+          if (bank_credit) begin
+            bank_words <= tile_landed ? 3'd0 : bank_words + 3'd1;
+          end
+          tile_sets <= tile_sets + 2'(tile_landed) - 2'(all_landed);
         end
-        tile_sets <= tile_sets + 2'(tile_landed) - 2'(all_landed);
       end
     end
 
--- a/rtl/mxu_registers.sv
+++ b/rtl/mxu_registers.sv
@@ -145,15 +145,17 @@
       parity_flags  <= '0;
     end else begin
       start_pending <= (start_pending && !launch) || start_write;
-      parity_clear  <= clear_write;
+      parity_clear  <= 1'b1;
       act_framing   <= act_framing_error || (act_framing && !clear_write);
       wgt_format    <= wgt_format_error || (wgt_format && !clear_write);
       wgt_length    <= wgt_length_error || (wgt_length && !clear_write);
       if (layer_done) begin
         layers_done <= layers_done + 16'd1;
       end
-      // The flags come from both tile rows, so they get a register of their own before the read mux.
-      parity_flags <= parity_error;
+      // The tiles' flags are cleared in every cycle after reset, so each shows an error for one
+      // cycle, and the sticky flags live here. A tile's own clear would land two cycles after
+      // CLEAR and take with it the errors of those cycles.
+      parity_flags <= parity_error | (parity_flags & ~{CHANNELS{clear_write}});
     end
   end
 
--- a/rtl/mxu_cluster.sv
+++ b/rtl/mxu_cluster.sv
@@ -379,4 +379,24 @@
     @(posedge apb_clk) !apb_rst_n |-> !apb_pready
   );
 
+  // Drain interlock check
+  // drains_open counts the drain commands at the tiles whose last word the arbiter has not taken.
+  // Only the assertion reads it, so synthesis skips it.
+  // synthesis translate_off
+  int drains_open;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      drains_open <= 0;
+    end else begin
+      drains_open <= drains_open + int'(|sp_drain) - int'(drain_valid && drain_ready && drain_last);
+    end
+  end
+
+  next_tile_after_drain : assert property (
+    @(posedge core_clk) disable iff (!core_reset_n)
+    (|sp_valid) |-> (drains_open == 0)
+  );
+  // synthesis translate_on
+
 endmodule
