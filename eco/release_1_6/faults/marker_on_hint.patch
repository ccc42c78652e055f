deliberate test bug: the E4 marker is set on HINT instructions too. NOP,
YIELD, WFE, WFI, SEV, SEVL and the other HINT encodings give rm 0b111111,
so an execution unit can no longer tell them from a type-11 prefetch.
Applies with patch -p1 from the project root to the sources that make
r16-src builds.

--- a/build/r16/src/rtl/idu_dec_classify.sv
+++ b/build/r16/src/rtl/idu_dec_classify.sv
@@ -913,7 +913,7 @@
 
   assign rd = undefined ? UNUSED : group_rd;
   assign rn = undefined ? UNUSED : group_rn;
-  assign rm = undefined ? UNUSED : prefetch_hint ? PREFETCH_MARK : group_rm;
+  assign rm = undefined ? UNUSED : (prefetch_hint | system_hint) ? PREFETCH_MARK : group_rm;
   assign ra = undefined ? UNUSED : group_ra;
 
   // ==========================================================================
