--- a/tb/mxu_cluster_tb.sv
+++ b/tb/mxu_cluster_tb.sv
@@ -1635,7 +1635,7 @@
   // ---------------------------------------------------------------------
   // Same-cycle collisions
 
-  typedef enum {COLLIDE_START, COLLIDE_SCALE, COLLIDE_REQUANT, COLLIDE_FORMAT, COLLIDE_FRAMING} collide_t;
+  typedef enum {COLLIDE_START, COLLIDE_SCALE, COLLIDE_REQUANT, COLLIDE_FORMAT, COLLIDE_FRAMING, COLLIDE_PARITY} collide_t;
 
   weight_entry_t held_weights[$];
   vector_entry_t held_vectors[$];
@@ -1829,6 +1829,24 @@
             held_weights = first.weight_beats(rng, 0, 0);
             held_watch = HELD_WEIGHTS;
           end
+          COLLIDE_PARITY: begin
+            // A bad byte in channel 0 is read once, by the preload. The preload waits for the set to
+            // land, so holding the packet's last beat times the read. The other beats land well inside
+            // the 40 cycles.
+            flag = STATUS_PARITY;
+            flag_name = "PARITY";
+            first.bank_word[0][0] ^= 1'b1;
+            first.compute_sums();
+            held_weights = first.weight_beats(rng, 0, 0);
+            while (held_weights.size() > 1)
+              wgt_queue.push_back(held_weights.pop_front());
+            send_vectors(first);
+            start_layer(first);
+            wait_weights_sent();
+            repeat (40)
+              @(posedge core_clk);
+            held_watch = HELD_WEIGHTS;
+          end
           default: begin
             flag = STATUS_ACT_FRAMING;
             flag_name = "ACT_FRAMING";
@@ -1909,6 +1927,7 @@
     collide_sweep(COLLIDE_REQUANT, "REQUANT write against a launch", 0, 5, 11);
     collide_sweep(COLLIDE_FORMAT, "CLEAR against WGT_FORMAT", 0, 6, 12);
     collide_sweep(COLLIDE_FRAMING, "CLEAR against ACT_FRAMING", 0, 6, 12);
+    collide_sweep(COLLIDE_PARITY, "CLEAR against PARITY", 3, 8, 14);
     settle_and_check();
   endtask
 
