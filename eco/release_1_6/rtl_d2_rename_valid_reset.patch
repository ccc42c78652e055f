D2: rename_valid and rename_slot_valid are low from the fall of rst_n.

--- a/rtl/idu_top.sv
+++ b/rtl/idu_top.sv
@@ -501,7 +501,9 @@
   // Single-cycle loop: rename_ready is the last input
   // ==========================================================================
 
-  assign take_load = ~rename_valid | rename_ready;
+  logic rename_valid_flop;
+
+  assign take_load = ~rename_valid_flop | rename_ready;
 
   logic fetch_ready_flop;
 
@@ -527,11 +529,13 @@
     .cracked_increment (cracked_increment)
   );
 
-  // The synchronizer asserts core reset at once, while the flop only clears
-  // at the next edge. The gate keeps the port from accepting a bundle at the
-  // first edge of a core reset.
+  // The synchronizer asserts core reset at once, while the flops only clear
+  // at the next edge. The gates keep both ports from a transfer at the first
+  // edge of a core reset.
   assign fetch_ready = fetch_ready_flop & core_reset_n;
 
+  logic [7:0] rename_slot_valid_flop;
+
   idu_top_rename u_rename (
     .clk               (clk),
     .reset_n           (core_reset_n),
@@ -539,11 +543,14 @@
     .take_load         (take_load),
     .slot_valid        (take_valid),
     .slot_uop          (slot_uop),
-    .rename_valid      (rename_valid),
-    .rename_slot_valid (rename_slot_valid),
+    .rename_valid      (rename_valid_flop),
+    .rename_slot_valid (rename_slot_valid_flop),
     .rename_uop        (rename_uop)
   );
 
+  assign rename_valid      = rename_valid_flop & core_reset_n;
+  assign rename_slot_valid = rename_slot_valid_flop & {8{core_reset_n}};
+
   assign scan_out = 32'h0;
 
 endmodule
