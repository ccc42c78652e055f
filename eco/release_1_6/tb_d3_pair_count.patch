D3: the admission model and the stall run's pin probes count the sure pairs of slots n and n + 1 for n = 0 to 6, TST (immediate) included, and the pair_rows run measures rows of ten micro-ops with their pairs in other slots, alone and inside the fusion run.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -830,20 +830,21 @@
     return (uops > 8) ? uops : 8;
   endfunction
 
-  // pairs in slots 2k and 2k + 1 that the pins count as surely fusing (Specification, section 3.1)
+  // Pairs that the pins count as surely fusing (Specification, section 3.1): every enabled pair
+  // candidate in slots n and n + 1. No instruction is both the first and the second of a
+  // pattern, so candidates never overlap and each one fuses. A first instruction that decodes as
+  // undefined, such as TST with a reserved bitmask immediate, forms no pattern.
   function automatic int sure_pairs(input idu_bundle_t bundle, input idu_cfg_t cfg);
     int count;
     count = 0;
     /* verilator unroll_disable */
-    for (int k = 0; k < 4; k++) begin
+    for (int n = 0; n < 7; n++) begin
       int kind;
-      if (!bundle.slot_valid[2 * k] || !bundle.slot_valid[2 * k + 1]) continue;
-      kind = idu_model::pattern(bundle.instr[2 * k], bundle.instr[2 * k + 1],
-                                idu_model::decode(bundle.instr[2 * k], 48'h0),
-                                idu_model::decode(bundle.instr[2 * k + 1], 48'h0));
-      if (kind < 0 || !cfg.fuse_en[kind]) continue;
-      if (kind == 1 && bundle.instr[2 * k][28:23] == 6'b100100) continue;
-      count++;
+      if (!bundle.slot_valid[n] || !bundle.slot_valid[n + 1]) continue;
+      kind = idu_model::pattern(bundle.instr[n], bundle.instr[n + 1],
+                                idu_model::decode(bundle.instr[n], 48'h0),
+                                idu_model::decode(bundle.instr[n + 1], 48'h0));
+      if (kind >= 0 && cfg.fuse_en[kind]) count++;
     end
     return count;
   endfunction
@@ -2601,14 +2602,16 @@
     probe_pins = -1;
   endtask
 
-  // Pairs for slots 2k and 2k + 1. Kinds 0 to 7 are counted on the pins as surely fusing, kind 8
-  // fuses but is not counted (TST with a logical immediate), and kinds 9 to 21 do not fuse.
+  // Kinds 0 to 8 are counted on the pins as surely fusing, and kinds 9 to 22 do not fuse. Kind 9
+  // is TST with a reserved bitmask immediate: N set with sf clear, an element of all ones, or no
+  // element size.
   function automatic void probe_pair(input int kind, output word_t first, output word_t second);
     /* verilator no_inline_task */
     bit sf;
     bit n;
     int immr;
     int imms;
+    int size;
     sf = rnd(0, 1);
     second = b_cond(4'(rnd(0, 13)), rnd(-100, 100));
     case (kind)
@@ -2624,21 +2627,30 @@
         bitmask_fields(sf, n, immr, imms);
         first = tst_imm(sf, reg_any(), n, immr, imms);
       end
-      default: near_miss(kind - 9, first, second);
+      9: begin
+        size = 1 << (sf ? rnd(1, 6) : rnd(1, 5));
+        case (rnd(0, 2))
+          0: first = tst_imm(1'b0, reg_any(), 1'b1, rnd(0, 63), rnd(0, 63));
+          1: first = tst_imm(sf, reg_any(), size == 64, rnd(0, size - 1),
+                             ((~(size * 2 - 1)) & 6'h3f) | (size - 1));
+          default: first = tst_imm(sf, reg_any(), 1'b0, rnd(0, 63), rnd(62, 63));
+        endcase
+      end
+      default: near_miss(kind - 10, first, second);
     endcase
   endfunction
 
   // the pair among three writeback LDPs and three LDPs: 17 micro-ops before fusion
-  function automatic idu_bundle_t pair_probe_row(input int k, input word_t first, input word_t second);
+  function automatic idu_bundle_t pair_probe_row(input int n, input word_t first, input word_t second);
     /* verilator no_inline_task */
     word_t slot [8];
     int filled;
     filled = 0;
     /* verilator unroll_disable */
     for (int i = 0; i < 8; i++) begin
-      if (i == 2 * k) begin
+      if (i == n) begin
         slot[i] = first;
-      end else if (i == 2 * k + 1) begin
+      end else if (i == n + 1) begin
         slot[i] = second;
       end else begin
         slot[i] = (filled < 3) ? ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63))
@@ -2649,17 +2661,17 @@
     return bundle_of(slot, 8'hff);
   endfunction
 
-  // every pair kind at slots 2k and 2k + 1; a counted pair brings the pins' charge to 16, which
+  // every pair kind at slots n and n + 1; a counted pair brings the pins' charge to 16, which
   // fits behind 16 (16 + 16 - 16 + 24 <= 40), and 17 does not
   task automatic pair_probes(input bit enabled);
     word_t first;
     word_t second;
     /* verilator unroll_disable */
-    for (int kind = 0; kind < 22; kind++) begin
+    for (int kind = 0; kind < 23; kind++) begin
       /* verilator unroll_disable */
-      for (int k = 0; k < 4; k++) begin
+      for (int n = 0; n < 7; n++) begin
         probe_pair(kind, first, second);
-        pins_probe(pair_probe_row(k, first, second), (enabled && kind < 8) ? 16 : 17);
+        pins_probe(pair_probe_row(n, first, second), (enabled && kind < 9) ? 16 : 17);
       end
     end
   endtask
@@ -2728,7 +2740,7 @@
     int percents [4];
     string fill_rows [4];
     string eights [$];
-    cycle_limit = 12000;
+    cycle_limit = 16000;
     percents = '{50, 15, 90, 70};
     fill_rows = '{"----L---", "----S---", "---LL---", "----W---"};
 
@@ -3589,6 +3601,70 @@
   endtask
 
   // ==========================================================================
+  // Run: rows of ten micro-ops with their pairs in any slots
+  // ==========================================================================
+
+  // One row offered in every cycle, rename always ready. Each row has four LDPs and two pairs,
+  // twelve micro-ops before fusion and ten after, so it must leave at eight micro-ops per cycle.
+  task automatic pair_rate(input string name, input word_t slot [8], output longint uops);
+    idu_bundle_t bundle;
+    idu_row      row;
+    int          count;
+    bundle = bundle_of(slot, 8'hff);
+    row = model.expand(bundle, reg_cfg());
+    count = model.bundle_count(bundle, reg_cfg());
+    if (count != 12 || row.uops.size() != 10)
+      fail($sformatf("rows %s: %0d micro-ops before fusion and %0d after, not 12 and 10", name,
+                     count, row.uops.size()));
+    /* verilator unroll_disable */
+    repeat (1800) send(bundle);
+    wait_cycles(150);
+    open_window();
+    wait_cycles(2000);
+    close_window();
+    uops = per_kilocycle(window_uops);
+    $display("rows %s: %0d.%02d micro-ops per cycle over %0d cycles", name, uops / 1000,
+             (uops % 1000) / 10, window_cycles);
+    if (stim_q.size() == 0) fail($sformatf("rows %s ran out before the window closed", name));
+    if (uops < 1000 * UOPS_PER_CYCLE)
+      fail($sformatf("rows %s left at %0d micro-ops per 1000 cycles", name, uops));
+    drain();
+  endtask
+
+  task automatic run_pair_rows();
+    word_t  slot [8];
+    longint uops [3];
+    cycle_limit = cycle + 10000;
+    restore_start_state();
+    apb_expect(REG_FUSE_EN, 32'hf);
+    apb_expect(REG_CRACK_MODE, 32'h3);
+
+    // LDP X2, X3, [X4, #16] is a9410c82, CMP X1, #5 f100143f, B.EQ 54000080 and
+    // TST X2, #0xFF f2401c5f
+
+    // compare and branch in slots 1 and 2, 5 and 6
+    slot = '{32'ha9410c82, 32'hf100143f, 32'h54000080, 32'ha9410c82,
+             32'ha9410c82, 32'hf100143f, 32'h54000080, 32'ha9410c82};
+    pair_rate("LDP, CMP, B.EQ, LDP, twice", slot, uops[0]);
+
+    // test immediate and branch in slots 0 and 1, 4 and 5
+    slot = '{32'hf2401c5f, 32'h54000080, 32'ha9410c82, 32'ha9410c82,
+             32'hf2401c5f, 32'h54000080, 32'ha9410c82, 32'ha9410c82};
+    pair_rate("TST (immediate), B.EQ, LDP, LDP, twice", slot, uops[1]);
+
+    // ADRP and ADD in slots 3 and 4, ADRP and LDR in slots 5 and 6
+    slot = '{8{32'ha9410c82}};
+    slot[3] = adrp(5, 1);
+    slot[4] = add_imm(5, 5, 16);
+    slot[5] = adrp(6, 2);
+    slot[6] = ldr_x(6, 6, 1);
+    pair_rate("LDP, LDP, LDP, ADRP and ADD, ADRP and LDR, LDP", slot, uops[2]);
+    check_counters();
+    $display("run pair_rows: 3 kinds of row over 2000 cycles each checked, %0d, %0d and %0d micro-ops per 1000 cycles",
+             uops[0], uops[1], uops[2]);
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -3602,7 +3678,7 @@
     case (test_name)
       "workload", "latency", "nocrack", "decode", "fusion", "crack", "stall", "config",
       "reset_core", "reset_apb", "reset_both", "random", "status_reset",
-      "rename_reset": ;
+      "rename_reset", "pair_rows": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -3647,8 +3723,10 @@
 
   initial begin
     wait (started);
+    // The pair_rows run follows, because the bench holds twelve runs at most.
     if (test_name == "fusion") begin
       run_fusion();
+      run_pair_rows();
       finish_run();
     end
   end
@@ -3731,6 +3809,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "pair_rows") begin
+      run_pair_rows();
+      finish_run();
+    end
+  end
 
   `include "tb/idu_tb_registers.svh"
 
