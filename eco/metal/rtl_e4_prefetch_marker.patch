E4: the HINT micro-op of a type-11 prefetch carries rm = 0b111111, where
every HINT instruction holds 0b011111. Only the rm field formed in D1
changes; the immediate and the other fields stay as in release 1.4.

--- a/rtl/idu_dec_classify.sv
+++ b/rtl/idu_dec_classify.sv
@@ -906,9 +906,14 @@
                   : fp_source3_group ? vector_a
                   : UNUSED;
 
+  // The HINT of a type-11 prefetch sets bit 5 of rm, which every HINT
+  // instruction holds clear, so that an execution unit can tell the two
+  // apart. The other fields and the immediate are as in release 1.4.
+  localparam logic [5:0] PREFETCH_MARK = 6'b111111;
+
   assign rd = undefined ? UNUSED : group_rd;
   assign rn = undefined ? UNUSED : group_rn;
-  assign rm = undefined ? UNUSED : group_rm;
+  assign rm = undefined ? UNUSED : prefetch_hint ? PREFETCH_MARK : group_rm;
   assign ra = undefined ? UNUSED : group_ra;
 
   // ==========================================================================
