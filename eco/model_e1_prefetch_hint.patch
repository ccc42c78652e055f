E1, release 1.3: the model decodes a prefetch of an unallocated type
(Rt[4:3] = 11) in its four defined forms (PRFM immediate, PRFUM, PRFM
literal and PRFM register) as one SYSTEM micro-op of opcode HINT, with
every register field unused, size 0 and no flag. Its imm is the one that
the prefetch's form gives with a size of 0, so the unsigned offset of a
PRFM immediate is not scaled (Interface, section 2.10). Forms that were
unallocated before stay UNDEF, because the hint is applied only after a
form matched.

--- a/model/idu_model.sv
+++ b/model/idu_model.sv
@@ -645,6 +645,24 @@
       return 1'b1;
     endfunction
 
+    // A prefetch of an unallocated type (Rt[4:3] = 11) is a hint with no register and no access.
+    // Its imm is formed as for the prefetch, but from the hint's size of 0.
+    static function idu_dec_t prefetch_hint(input idu_dec_t dec, input logic [31:0] instr);
+      if (instr[4:3] != 2'b11) return dec;
+      dec.cls = CLASS_SYSTEM;
+      dec.opcode = 6'h00;
+      dec.rd = UNUSED;
+      dec.rn = UNUSED;
+      dec.rm = UNUSED;
+      dec.ra = UNUSED;
+      dec.cond = 4'h0;
+      dec.size = 3'd0;
+      dec.w = 1'b0;
+      dec.p = 1'b0;
+      dec.s = 1'b0;
+      return dec;
+    endfunction
+
     static function idu_dec_t dec_ldst(input logic [31:0] instr, input logic [47:0] pc);
       idu_dec_t dec;
       bit v;
@@ -765,6 +783,7 @@
         end
         value = sext({instr[23:5], 2'b00}, 21);
         dec.imm = {16'h0, pc} + value;
+        if (!v && instr[31:30] == 2'b11) dec = prefetch_hint(dec, instr);
         return dec;
       end
 
@@ -830,9 +849,10 @@
         if (!single_kind(instr, 1'b0, cls, kind, size)) return dec;
         dec = row(instr, cls, {2'b00, kind});
         dec.size = size;
-        dec.imm = {32'h0, 32'({20'h0, instr[21:10]} << size)};
         dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
         dec.rn = gpr(instr[9:5]);
+        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
+        dec.imm = {32'h0, 32'({20'h0, instr[21:10]} << dec.size)};
         return dec;
       end
 
@@ -853,6 +873,7 @@
         dec.base = instr[9:5];
         dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
         dec.rn = gpr(instr[9:5]);
+        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
         return dec;
       end
 
@@ -867,6 +888,7 @@
         dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
         dec.rn = gpr(instr[9:5]);
         dec.rm = gpr(instr[20:16]);
+        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
         return dec;
       end
 
