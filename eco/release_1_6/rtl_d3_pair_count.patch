D3: the fetch-pin predecode counts the sure pairs of slots n and n + 1 for n = 0 to 6, TST (immediate) included.

--- a/rtl/idu_top_predecode.sv
+++ b/rtl/idu_top_predecode.sv
@@ -44,18 +44,24 @@
   // Pairs that surely fuse
   // ==========================================================================
 
-  // A pair candidate in an even slot always costs the row one micro-op: it
-  // fuses, or its first slot is the second of a pair that does. Only
-  // candidates whose decode needs no full classifier are counted here, so
-  // the count never exceeds the fusions of the row.
+  // No instruction is both the first and the second of a fusion pattern, so
+  // pair candidates in slots n and n + 1 never overlap, and the resolver's
+  // greedy pairing fuses each one: every candidate costs the row one
+  // micro-op. Each term below is a candidate of the tile's pair detector,
+  // with the reserved encodings of its first instruction ruled out, so the
+  // count never exceeds the fusions of the row.
   logic [7:0] fused_second;
 
-  for (genvar k = 0; k < 4; k++) begin : g_pair
+  assign fused_second[0] = 1'b0;
+
+  for (genvar n = 0; n < 7; n++) begin : g_pair
     logic [31:0] first;
     logic [31:0] second;
     logic        both_valid;
     logic        sf;
     logic        zero_destination;
+    logic [5:0]  mask_levels;
+    logic        mask_reserved;
     logic        compare_first;
     logic        test_first;
     logic        adrp_first;
@@ -64,19 +70,32 @@
     logic        load_second;
     logic        certain;
 
-    assign first      = fetch_instr[64*k +: 32];
-    assign second     = fetch_instr[64*k+32 +: 32];
-    assign both_valid = fetch_slot_valid[2*k] & fetch_slot_valid[2*k+1];
+    assign first      = fetch_instr[32*n +: 32];
+    assign second     = fetch_instr[32*n+32 +: 32];
+    assign both_valid = fetch_slot_valid[n] & fetch_slot_valid[n+1];
     assign sf         = first[31];
 
     assign zero_destination = (first[4:0] == 5'b11111);
 
+    // logical immediate: element size from N and imms, reserved when no
+    // size fits, when the element is all ones, or when N is 1 with sf 0
+    for (genvar b = 0; b < 6; b++) begin : g_levels
+      if (b == 5) begin : g_top
+        assign mask_levels[b] = first[22];
+      end else begin : g_lower
+        assign mask_levels[b] = first[22] | ~(&first[15:11+b]);
+      end
+    end
+
+    assign mask_reserved = ((first[15:10] & mask_levels) == mask_levels) | (~sf & first[22]);
+
     assign compare_first = zero_destination & first[29]
                          & ((first[28:23] == 6'b100010)
                           | ((first[28:24] == 5'b01011) & ~first[21] & (first[23:22] != 2'b11) & (sf | ~first[15]))
                           | ((first[28:24] == 5'b01011) & first[21] & (first[23:22] == 2'b00) & (first[12:10] <= 3'd4)));
-    assign test_first    = zero_destination & (first[30:29] == 2'b11) & (first[28:24] == 5'b01010) & ~first[21]
-                         & (sf | ~first[15]);
+    assign test_first    = zero_destination & (first[30:29] == 2'b11)
+                         & (((first[28:24] == 5'b01010) & ~first[21] & (sf | ~first[15]))
+                          | ((first[28:23] == 6'b100100) & ~mask_reserved));
     assign adrp_first    = first[31] & (first[28:24] == 5'b10000) & ~zero_destination;
 
     assign branch_second = (second[31:24] == 8'b01010100) & ~second[4];
@@ -88,8 +107,7 @@
                                  | (adrp_first & add_second & fuse_en[2])
                                  | (adrp_first & load_second & fuse_en[3]));
 
-    assign fused_second[2*k]   = 1'b0;
-    assign fused_second[2*k+1] = certain;
+    assign fused_second[n+1] = certain;
   end
 
   for (genvar n = 0; n < 8; n++) begin : g_count
