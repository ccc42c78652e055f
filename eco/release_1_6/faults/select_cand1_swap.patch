deliberate test bug: the swap of cand0 and cand1 of Design review, DR-21.
The select network takes tile 6's third micro-op of cand1 from cand0, so
a rename slot that selects cand1 uop2 of tile 6 receives cand0 uop2.
Release 1.2's testbench never takes cand1 uop2 from tile 6.

--- a/build/r16/src/rtl/idu_top_compaction.sv
+++ b/build/r16/src/rtl/idu_top_compaction.sv
@@ -42,7 +42,7 @@
       assign row_source[h][2] = cand0_uop2[S];
       assign row_source[h][3] = cand1_uop0[S];
       assign row_source[h][4] = cand1_uop1[S];
-      assign row_source[h][5] = cand1_uop2[S];
+      assign row_source[h][5] = (S == 6) ? cand0_uop2[S] : cand1_uop2[S];
     end
 
     idu_top_compaction_row u_row (
