--- a/rtl/mxu_weight_router.sv
+++ b/rtl/mxu_weight_router.sv
@@ -396,15 +396,23 @@
   end
 
   // The layer's own sets have all landed by the time its fence opens, so a
-  // landing during an overrun is a dropped packet's extra set.
+  // landing in the fence's cycle or during an overrun is an extra set. The
+  // sequencer restarts its count in the fence's cycle and overrun rises a
+  // cycle later, so the mask takes overrun_next, which is high from the
+  // fence's own cycle whenever the packet is still arriving or landing.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       set_landed <= 1'b0;
     end else begin
-      set_landed <= all_landed & !overrun;
+      set_landed <= all_landed & !overrun_next;
     end
   end
 
+  // A landing keeps stream_busy high, so the mask is the registered one with
+  // the fence's cycle added.
+  a_landed_mask : assert property (@(posedge core_clk) disable iff (!core_reset_n)
+    !all_landed || (overrun_next == (overrun | fence_open)));
+
   // Packet ended and landed
   // The sequencer reads this as "no more sets will come for this layer". The
   // term set_landed keeps it low until the last landing has reached the
