Decode run: every opcode of the register branch group (instr[24:21]) with
every Rn, each word in every slot. The tile's mutant check of release 1.3
left two survivors in this decode: Rn bit 1 stuck at 1 in the test for
Rn = 31 of ERET and DRPS, and the ERET opcode compare stuck at 1, which
takes every opcode with Rn = 31 as allocated. The random system rows
reach those encodings too seldom.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -2021,6 +2021,29 @@
     drain();
   endtask
 
+  // every opcode of the register branches with every Rn, each in every slot, so that the
+  // unallocated opcodes and ERET and DRPS with Rn other than 31 are seen as UNDEF
+  task automatic branch_register_sweep();
+    word_t words [$];
+    /* verilator unroll_disable */
+    for (int op = 0; op < 16; op++) begin
+      /* verilator unroll_disable */
+      for (int rn = 0; rn < 32; rn++)
+        words.push_back({7'b1101011, 4'(op), 5'b11111, 6'b000000, 5'(rn), 5'b00000});
+    end
+    /* verilator unroll_disable */
+    for (int pass = 0; pass < 8; pass++) begin
+      /* verilator unroll_disable */
+      for (int row = 0; row < words.size() / 8; row++) begin
+        word_t slot [8];
+        /* verilator unroll_disable */
+        for (int n = 0; n < 8; n++) slot[n] = words[8 * row + (n + pass) % 8];
+        send(bundle_of(slot, 8'hff));
+      end
+    end
+    drain();
+  endtask
+
   task automatic run_decode();
     logic [3:0] fuse_values [5];
     logic [1:0] crack_values [5];
@@ -2049,6 +2072,7 @@
       check_counters();
     end
     bitmask_sweep();
+    branch_register_sweep();
     /* verilator unroll_disable */
     for (int i = 0; i < 8; i++) $display("rename slot %0d carried %0d micro-ops", i, slot_uops[i]);
   endtask
