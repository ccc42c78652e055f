E1, release 1.3: testbench cases for prefetches of the unallocated type
11, which decode as a HINT. The decode run sends every prefetch form
(PRFM immediate, PRFUM, PRFM literal, PRFM register with each of the four
allocated options) of every type in every slot, under CRACK_MODE 3, 0, 1
and 2 and a random setting, and the unallocated encodings beside them
with type 11, which stay UNDEF. The fusion run puts a prefetch right
after an ADRP to the same register (type 11 and types 00 to 10) and a
type 11 prefetch between a compare and its B.cond or in front of a
B.cond, none of which may fuse. The crack run puts type 11 prefetches
between cracked forms under each crack mode. The model checks every
micro-op and the counters.

--- a/tb/idu_asm.sv
+++ b/tb/idu_asm.sv
@@ -274,6 +274,24 @@
     return {2'(opc), 3'b011, v, 2'b00, 19'(imm19), 5'(rt)};
   endfunction
 
+  // prefetches: prfop is the Rt field, its type in bits 4:3 (11 is unallocated)
+  function automatic word_t prfm_imm(input int prfop, input int rn, input int imm12);
+    return ldst_uimm(3, 1'b0, 2, imm12, rn, prfop);
+  endfunction
+
+  function automatic word_t prfum(input int prfop, input int rn, input int imm9);
+    return ldst_imm9(3, 1'b0, 2, 0, imm9, rn, prfop);
+  endfunction
+
+  function automatic word_t prfm_literal(input int prfop, input int imm19);
+    return ldr_literal(3, 1'b0, imm19, prfop);
+  endfunction
+
+  function automatic word_t prfm_reg(input int prfop, input int rn, input int rm, input int option,
+                                     input bit s);
+    return ldst_reg(3, 1'b0, 2, rm, option, s, rn, prfop);
+  endfunction
+
   // pair: opc 00 W or S, 01 LDPSW or D, 10 X or Q; idx 000 no-allocate, 001 post, 010 offset,
   // 011 pre
   function automatic word_t ldst_pair(input int opc, input bit v, input int idx, input bit l,
--- a/tb/idu_stim.sv
+++ b/tb/idu_stim.sv
@@ -253,6 +253,42 @@
     endcase
   endfunction
 
+  // Prefetch forms: 0 unsigned offset, 1 PRFUM, 2 literal, 3 to 6 register offset with option
+  // UXTW, LSL, SXTW and SXTX
+  function automatic word_t prefetch_form(input int form, input int prfop, input int rn);
+    /* verilator no_inline_task */
+    int option [4];
+    option = '{3'b010, 3'b011, 3'b110, 3'b111};
+    case (form)
+      0: return prfm_imm(prfop, rn, rnd(0, 4095));
+      1: return prfum(prfop, rn, rnd(-256, 255));
+      2: return prfm_literal(prfop, rnd(-(1 << 18), (1 << 18) - 1));
+      default: return prfm_reg(prfop, rn, rnd(0, 31), option[(form - 3) % 4], rnd(0, 1));
+    endcase
+  endfunction
+
+  // a prefetch of one form and one type (00 to 11)
+  function automatic word_t gen_prefetch(input int form, input int kind);
+    /* verilator no_inline_task */
+    return prefetch_form(form, 8 * kind + rnd(0, 7), rnd(0, 31));
+  endfunction
+
+  // Encodings beside the prefetch forms that are unallocated whatever the type: PRFUM with
+  // post-index, unprivileged or pre-index bits, the register offset with option bit 1 clear, and
+  // the vector encodings of the unsigned offset and literal forms
+  function automatic word_t gen_prefetch_unallocated(input int variant, input int prfop);
+    /* verilator no_inline_task */
+    int option [4];
+    option = '{3'b000, 3'b001, 3'b100, 3'b101};
+    case (variant)
+      0, 1, 2: return ldst_imm9(3, 1'b0, 2, variant + 1, rnd(-256, 255), rnd(0, 31), prfop);
+      3, 4, 5, 6: return ldst_reg(3, 1'b0, 2, rnd(0, 31), option[variant - 3], rnd(0, 1), rnd(0, 31),
+                                  prfop);
+      7: return ldst_uimm(3, 1'b1, 2, rnd(0, 4095), rnd(0, 31), prfop);
+      default: return ldr_literal(3, 1'b1, rnd(-(1 << 18), (1 << 18) - 1), prfop);
+    endcase
+  endfunction
+
   // logical immediates with every field at random, allocated or not
   function automatic word_t gen_bitmask_space();
     /* verilator no_inline_task */
--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -2044,6 +2044,28 @@
     drain();
   endtask
 
+  // Every prefetch form of every type in every slot, then the unallocated encodings beside them
+  // with type 11. Each row holds every form once or twice, rotated one slot a row.
+  task automatic prefetch_sweep();
+    /* verilator unroll_disable */
+    for (int kind = 0; kind < 4; kind++) begin
+      /* verilator unroll_disable */
+      for (int turn = 0; turn < 8; turn++) begin
+        word_t slot [8];
+        /* verilator unroll_disable */
+        for (int n = 0; n < 8; n++) slot[n] = gen_prefetch((n + turn) % 7, kind);
+        send(bundle_of(slot, 8'hff));
+      end
+    end
+    /* verilator unroll_disable */
+    for (int turn = 0; turn < 9; turn++) begin
+      word_t slot [8];
+      /* verilator unroll_disable */
+      for (int n = 0; n < 8; n++) slot[n] = gen_prefetch_unallocated((n + turn) % 9, rnd(24, 31));
+      send(bundle_of(slot, 8'hff));
+    end
+  endtask
+
   task automatic run_decode();
     logic [3:0] fuse_values [5];
     logic [1:0] crack_values [5];
@@ -2056,6 +2078,7 @@
       ready_mode = READY_RANDOM;
       ready_percent = 40 + 15 * k;
       class_rows(120);
+      prefetch_sweep();
       /* verilator unroll_disable */
       repeat (12) begin
         word_t slot [8];
@@ -2155,6 +2178,31 @@
     endcase
   endfunction
 
+  // Prefetches beside the pair patterns. A prefetch of type 11 after an ADRP to the same register,
+  // of any form, must not fuse as ADRP and LDR, nor must one of types 00 to 10 on X0 to X23. A
+  // prefetch of type 11 between a compare and its B.cond, or in front of a B.cond, fuses nothing.
+  task automatic prefetch_near_misses();
+    /* verilator unroll_disable */
+    for (int n = 0; n < 7; n++) begin
+      word_t first;
+      word_t second;
+      idu_bundle_t bundle;
+      int xd;
+      xd = rnd(24, 30);
+      send(pair_row(n, adrp(xd, rnd(-1000, 1000)), prefetch_form(rnd(0, 6), xd, xd)), 0, SC_FUSED);
+      xd = rnd(0, 23);
+      send(pair_row(n, adrp(xd, rnd(-1000, 1000)), prefetch_form(rnd(0, 6), xd, xd)), 0, SC_FUSED);
+      send(pair_row(n, gen_prefetch(rnd(0, 6), 3), b_cond(4'(rnd(0, 13)), rnd(-100, 100))), 0,
+           SC_FUSED);
+      if (n < 6) begin
+        gen_pair(rnd(0, 1), first, second);
+        bundle = pair_row(n, first, gen_prefetch(rnd(0, 6), 3));
+        bundle.instr[n + 2] = second;
+        send(bundle, 0, SC_FUSED);
+      end
+    end
+  endtask
+
   task automatic run_fusion();
     logic [3:0] enables [10];
     word_t first;
@@ -2191,6 +2239,7 @@
 
       // near misses and invalid partners
       if (e < 2 || e == 9) begin
+        prefetch_near_misses();
         /* verilator unroll_disable */
         for (int kind = 0; kind < 14; kind++) begin
           near_miss(kind, first, second);
@@ -2292,6 +2341,16 @@
         end
         send(bundle_of(slot, (i % 5 == 0) ? 8'($urandom) : 8'hff));
       end
+
+      // prefetches of type 11 between cracked forms, in every slot
+      /* verilator unroll_disable */
+      for (int i = 0; i < 8; i++) begin
+        word_t slot [8];
+        /* verilator unroll_disable */
+        for (int n = 0; n < 8; n++)
+          slot[n] = ((n + i) % 2 == 0) ? gen_prefetch((n + i) % 7, 3) : crack_case(rnd(0, 23));
+        send(bundle_of(slot, 8'hff));
+      end
       drain();
       check_counters();
       clear_counters();
