E4, release 1.5: the tile unit test adds directed words of every prefetch
form with each of the four types, and HINT instructions, each checked
against the model in slot 0.

--- a/tests/unit/decode/idu_tile_unit_tb.sv
+++ b/tests/unit/decode/idu_tile_unit_tb.sv
@@ -178,11 +178,27 @@
             5'($urandom)};
   endfunction
 
+  // Prefetch of one form (0 unsigned offset, 1 PRFUM, 2 literal, 3 to 6 register offset with
+  // option UXTW, LSL, SXTW and SXTX) and one type, the other fields at random
+  function automatic logic [31:0] prefetch_word(input int form, input logic [1:0] kind);
+    logic [2:0] option [4] = '{3'b010, 3'b011, 3'b110, 3'b111};
+    logic [4:0] prfop;
+    prfop = {kind, 3'($urandom)};
+    case (form)
+      0: return {10'b1111100110, 12'($urandom), 5'($urandom), prfop};
+      1: return {11'b11111000100, 9'($urandom), 2'b00, 5'($urandom), prfop};
+      2: return {8'b11011000, 19'($urandom), prfop};
+      default: return {11'b11111000101, 5'($urandom), option[form - 3], 1'($urandom), 2'b10, 5'($urandom),
+                       prfop};
+    endcase
+  endfunction
+
   logic [31:0] directed [$];
   logic [3:0]  copy_imm4 [5] = '{4'b0000, 4'b0001, 4'b0011, 4'b0101, 4'b0111};
 
-  // Every open point of the register fields in both forms, and every imms with bit 1
-  // set in a 64-bit element, which reaches each run_end compare that bit 1 can change.
+  // Every open point of the register fields in both forms, every prefetch form of every
+  // type beside HINT instructions, and every imms with bit 1 set in a 64-bit element, which
+  // reaches each run_end compare that bit 1 can change.
   task automatic build_directed();
     for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
       directed.push_back(fp_ccmp_word());
@@ -194,6 +210,13 @@
         directed.push_back(copy_word(1'b1, 1'b1, copy_imm4[k]));
       end
     end
+    for (int form = 0; form < 7; form++) begin
+      for (int kind = 0; kind < 4; kind++) begin
+        directed.push_back(prefetch_word(form, 2'(kind)));
+        directed.push_back(prefetch_word(form, 2'(kind)));
+      end
+      directed.push_back(32'hD503201F | (32'($urandom_range(0, 127)) << 5));
+    end
     for (int imms = 2; imms < 63; imms += 4) begin
       directed.push_back(bitmask_word(imms));
       directed.push_back(bitmask_word(imms + 1));
