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
 
--- a/rtl/mxu_drain_arbiter.sv
+++ b/rtl/mxu_drain_arbiter.sv
@@ -1,8 +1,8 @@
 // Drain arbiter between the tiles' drain ports and the requantizer.
 // Every tile's dr_ port ends in its own register slice. For each position the arbiter then
 // takes COLUMNS / 2 words (four at eight columns) from tile 0, as many from tile 1 and so on to tile 7, so the words leave in
-// channel order. drain_done is raised when tile 7's last word of the output tile has entered
-// its slice, because by then every other tile has handed over all of its words.
+// channel order. drain_done is raised once the arbiter has taken tile 7's last word of the
+// output tile, which is the output tile's last word, so every bank read is done by then.
 module mxu_drain_arbiter
   import mxu_pkg::*;
 (
@@ -86,8 +86,8 @@
     end
   end
 
-  // Drain completion at the last tile's port
-  assign tail_take = dr_valid[TILES-1] && dr_ready[TILES-1];
+  // Drain completion at the arbiter's take from the last tile
+  assign tail_take = slice_take[TILES-1];
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
