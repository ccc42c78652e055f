deliberate test bug: the E4 marker is lost on one addressing form. A PRFM
literal of type 11 gives a HINT micro-op with rm 0b011111, as in release
1.4, while the other forms carry 0b111111. Applies with patch -p1 from the
project root to the sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_dec_classify.sv
+++ b/build/r16/src/rtl/idu_dec_classify.sv
@@ -913,7 +913,7 @@
 
   assign rd = undefined ? UNUSED : group_rd;
   assign rn = undefined ? UNUSED : group_rn;
-  assign rm = undefined ? UNUSED : prefetch_hint ? PREFETCH_MARK : group_rm;
+  assign rm = undefined ? UNUSED : (prefetch_hint & ~literal_group) ? PREFETCH_MARK : group_rm;
   assign ra = undefined ? UNUSED : group_ra;
 
   // ==========================================================================
