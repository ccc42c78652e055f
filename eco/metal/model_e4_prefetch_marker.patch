E4, release 1.5: the model gives the HINT micro-op of a type-11 prefetch
rm = 0b111111 (PREFETCH_MARK), a value that no HINT instruction holds in
rm. Its other fields and the immediate stay as in release 1.4, and
prefetches of types 00, 01 and 10 still decode as LOAD micro-ops of kind
PRFM. The model holds no ID value, so E5 needs no change here.

--- a/model/idu_model.sv
+++ b/model/idu_model.sv
@@ -63,6 +63,9 @@
 
   localparam logic [5:0] UNUSED = 6'b011111;
 
+  // rm of a type-11 prefetch's HINT, a value that no HINT instruction holds
+  localparam logic [5:0] PREFETCH_MARK = 6'b111111;
+
   // ==========================================================================
   // One decoded instruction
   // ==========================================================================
@@ -646,14 +649,15 @@
     endfunction
 
     // A prefetch of an unallocated type (Rt[4:3] = 11) is a hint with no register and no access.
-    // Its imm is formed as for the prefetch, but from the hint's size of 0.
+    // Its imm is formed as for the prefetch, but from the hint's size of 0, and its rm holds the
+    // marker that tells it from a HINT instruction.
     static function idu_dec_t prefetch_hint(input idu_dec_t dec, input logic [31:0] instr);
       if (instr[4:3] != 2'b11) return dec;
       dec.cls = CLASS_SYSTEM;
       dec.opcode = 6'h00;
       dec.rd = UNUSED;
       dec.rn = UNUSED;
-      dec.rm = UNUSED;
+      dec.rm = PREFETCH_MARK;
       dec.ra = UNUSED;
       dec.cond = 4'h0;
       dec.size = 3'd0;
