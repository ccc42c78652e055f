deliberate test bug: the E4 marker is set on prefetches of type 10 as
well as type 11. A PRFM of type 10 (instr[4:3]) in any form stays a LOAD
of kind PRFM but carries rm 0b111111 in place of its Rm or 0b011111.
Applies with patch -p1 from the project root to the sources that make
r16-src builds.

--- a/build/r16/src/rtl/idu_dec_classify.sv
+++ b/build/r16/src/rtl/idu_dec_classify.sv
@@ -913,7 +913,12 @@
 
   assign rd = undefined ? UNUSED : group_rd;
   assign rn = undefined ? UNUSED : group_rn;
-  assign rm = undefined ? UNUSED : prefetch_hint ? PREFETCH_MARK : group_rm;
+  logic prefetch_type10;
+
+  assign prefetch_type10 = ~simd & (instr[4:3] == 2'b10)
+                         & ((single_group & single_prefetch) | (literal_group & (memory_size == 2'b11)));
+
+  assign rm = undefined ? UNUSED : (prefetch_hint | prefetch_type10) ? PREFETCH_MARK : group_rm;
   assign ra = undefined ? UNUSED : group_ra;
 
   // ==========================================================================
