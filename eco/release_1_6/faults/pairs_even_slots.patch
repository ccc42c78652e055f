deliberate test bug: the predecode counts sure pairs only in slots 2k and
2k + 1, as in release 1.5. Applies with patch -p1 from the project root to
the sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_top_predecode.sv
+++ b/build/r16/src/rtl/idu_top_predecode.sv
@@ -107,7 +107,7 @@
                                  | (adrp_first & add_second & fuse_en[2])
                                  | (adrp_first & load_second & fuse_en[3]));
 
-    assign fused_second[n+1] = certain;
+    assign fused_second[n+1] = (n % 2 == 0) ? certain : 1'b0;
   end
 
   for (genvar n = 0; n < 8; n++) begin : g_count
