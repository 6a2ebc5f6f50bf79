--- a/tb/mxu_cluster_tb.sv
+++ b/tb/mxu_cluster_tb.sv
@@ -1636,7 +1636,7 @@
   // Same-cycle collisions
 
   typedef enum {COLLIDE_START, COLLIDE_PENDING, COLLIDE_SCALE, COLLIDE_REQUANT, COLLIDE_SHAPE, COLLIDE_TILES,
-                COLLIDE_FORMAT, COLLIDE_FRAMING, COLLIDE_LENGTH} collide_t;
+                COLLIDE_FORMAT, COLLIDE_FRAMING, COLLIDE_LENGTH, COLLIDE_PARITY} collide_t;
 
   weight_entry_t held_weights[$];
   vector_entry_t held_vectors[$];
@@ -1888,6 +1888,15 @@
             held_weights = first.weight_beats(rng, 0, 0);
             held_watch = HELD_WEIGHTS;
           end
+          COLLIDE_PARITY: begin
+            // A bad byte in channel 0 is read once, by the preload, so holding the packet's last beat
+            // times the read
+            flag = STATUS_PARITY;
+            flag_name = "PARITY";
+            first.bank_word[0][0] ^= 1'b1;
+            first.compute_sums();
+            hold_last_weight_beat(first);
+          end
           COLLIDE_LENGTH: begin
             // A one-set packet for two sets: the layer finds the packet short once set 0 has landed, so
             // holding the packet's last beat times the error. Set 1 is read as collide_slots left it.
@@ -1982,6 +1991,7 @@
     collide_sweep(COLLIDE_TILES, "TILES write against a launch", 0, 5, 11);
     collide_sweep(COLLIDE_FORMAT, "CLEAR against WGT_FORMAT", 0, 6, 12);
     collide_sweep(COLLIDE_FRAMING, "CLEAR against ACT_FRAMING", 0, 6, 12);
+    collide_sweep(COLLIDE_PARITY, "CLEAR against PARITY", 3, 8, 14);
 
     // The short packets' layers have two sets, staged here, and read set 1 as this layer leaves it
     collide_slots = collide_layer(1, 2, 1);
