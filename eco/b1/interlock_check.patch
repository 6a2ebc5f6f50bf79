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
