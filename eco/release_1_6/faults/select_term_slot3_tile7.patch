deliberate test bug: the decode term of Design review, DR-26 broken. Code
6 (cand1 uop2) of tile 7 selects nothing in rename slot 3, the (rename
slot, tile, code) combination that random window states reach least.

--- a/build/r16/src/rtl/idu_top_compaction.sv
+++ b/build/r16/src/rtl/idu_top_compaction.sv
@@ -34,7 +34,7 @@
       localparam int S = 2 * k + h;
 
       for (genvar j = 0; j < 8; j++) begin : g_slot
-        assign row_code[j][h] = select_code[j][S];
+        assign row_code[j][h] = (j == 3 && S == 7 && select_code[j][S] == 3'd6) ? 3'd0 : select_code[j][S];
       end
 
       assign row_source[h][0] = cand0_uop0[S];
