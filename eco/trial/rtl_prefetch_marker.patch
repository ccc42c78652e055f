Metal-only trial of release 1.4: the HINT micro-op of a type-11 prefetch
carries 0b000000 in rd, rn, rm and ra, where a HINT instruction holds
0b011111, so that an execution unit can tell the two apart. The base that
the queue keeps beside the micro-op follows rn[4:0]. The immediate and
every other field are unchanged, so the D2 paths stay as they are.

--- a/rtl/idu_dec_classify.sv
+++ b/rtl/idu_dec_classify.sv
@@ -906,10 +906,15 @@
                   : fp_source3_group ? vector_a
                   : UNUSED;
 
-  assign rd = undefined ? UNUSED : group_rd;
-  assign rn = undefined ? UNUSED : group_rn;
-  assign rm = undefined ? UNUSED : group_rm;
-  assign ra = undefined ? UNUSED : group_ra;
+  // The HINT of a type-11 prefetch carries 0 in every register field, where
+  // a HINT instruction holds 0b011111, so that the two can be told apart.
+  // Neither names a register.
+  localparam logic [5:0] PREFETCH_MARK = 6'b000000;
+
+  assign rd = prefetch_hint ? PREFETCH_MARK : undefined ? UNUSED : group_rd;
+  assign rn = prefetch_hint ? PREFETCH_MARK : undefined ? UNUSED : group_rn;
+  assign rm = prefetch_hint ? PREFETCH_MARK : undefined ? UNUSED : group_rm;
+  assign ra = prefetch_hint ? PREFETCH_MARK : undefined ? UNUSED : group_ra;
 
   // ==========================================================================
   // Condition, size and flags
