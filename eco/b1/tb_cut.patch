--- a/tb/mxu_cluster_tb.sv
+++ b/tb/mxu_cluster_tb.sv
@@ -1314,6 +1314,29 @@
     cut_case(1, 1'b0);
     cut_case(3, 1'b0);
     cut_case(2, 1'b1);
+
+    // Cuts of four beats or more, which release 1.0 carried into the next packet's count
+    cut_case(4, 1'b0);
+    cut_case(9, 1'b0);
+    cut_case(30, 1'b0);
+    cut_case(30, 1'b1);
+    settle_and_check();
+  endtask
+
+  // One cut case on its own
+  task automatic test_cut();
+    int cut;
+    int streamed;
+    if (!$value$plusargs("cut=%d", cut))
+      cut = 30;
+    if (!$value$plusargs("streamed=%d", streamed))
+      streamed = 0;
+    if (cut < 1 || cut >= SET_BEATS)
+      fail($sformatf("+cut=%0d is outside 1 to %0d", cut, SET_BEATS - 1));
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    initial_reset();
+    cut_case(cut, streamed != 0);
     settle_and_check();
   endtask
 
@@ -1934,6 +1957,7 @@
       "parity": test_parity();
       "stall": test_stall();
       "packet": test_packet();
+      "cut": test_cut();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
       "reset_both": test_reset_both();
