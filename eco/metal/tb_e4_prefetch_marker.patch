E4, release 1.5: testbench cases for the prefetch marker. The decode run
sends type-11 prefetches of every form (PRFM with an unsigned offset,
PRFUM, PRFM literal, PRFM with a register offset and each of its four
options) in every slot, 32 rows a form, so that each slot sees every
Rt[2:0], every Rn including 31 (SP) and every Rm of each form. Rows of
types 00 to 10 with HINT instructions follow in every form and slot, and
literal prefetches of type 11 whose address reads as a HINT number. Beside
the model, every micro-op of a prefetch or a HINT instruction in every
run is formed again from the interface's field tables: rm 0b111111 for
type 11, 0b011111 for a HINT instruction, and the release 1.4 LOAD fields
for types 00 to 10. The decode run fails unless every form and slot saw
each of those values.

--- a/tb/idu_stim.sv
+++ b/tb/idu_stim.sv
@@ -273,6 +273,21 @@
     return prefetch_form(form, 8 * kind + rnd(0, 7), rnd(0, 31));
   endfunction
 
+  // A prefetch of one form (numbered as above) with its Rn and Rm given. A form without one of
+  // these fields takes the value in the same instruction bits of its offset.
+  function automatic word_t prefetch_fields(input int form, input int prfop, input int rn, input int rm,
+                                            input bit s);
+    /* verilator no_inline_task */
+    int option [4];
+    option = '{3'b010, 3'b011, 3'b110, 3'b111};
+    case (form)
+      0: return prfm_imm(prfop, rn, (rnd(0, 1) << 11) | (rm << 6) | rnd(0, 63));
+      1: return prfum(prfop, rn, (rm << 4) | rnd(0, 15));
+      2: return prfm_literal(prfop, (rnd(0, 7) << 16) | (rm << 11) | (rnd(0, 63) << 5) | rn);
+      default: return prfm_reg(prfop, rn, rm, option[(form - 3) % 4], s);
+    endcase
+  endfunction
+
   // Encodings beside the prefetch forms that are unallocated whatever the type: PRFUM with
   // post-index, unprivileged or pre-index bits, the register offset with option bit 1 clear, and
   // the vector encodings of the unsigned offset and literal forms
--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -24,6 +24,10 @@
   localparam int  REGISTER_WAITS    = 0;
   localparam logic [31:0] ID_VALUE  = 32'h49445502;
 
+  // register fields of a HINT instruction and of a type-11 prefetch's HINT
+  localparam logic [5:0] NO_REGISTER     = 6'b011111;
+  localparam logic [5:0] PREFETCH_MARKER = 6'b111111;
+
   // ==========================================================================
   // Bench limits
   // ==========================================================================
@@ -517,6 +521,111 @@
     return refused_through[last] - refused_through[capture];
   endfunction
 
+  // ==========================================================================
+  // Prefetch and HINT fields
+  // ==========================================================================
+
+  // Every micro-op of a prefetch or a HINT instruction is also formed here from the interface's
+  // field tables, apart from the model, so that a fault shared by the model and the RTL shows.
+
+  // defined prefetch forms as prefetch_fields numbers them (0 to 6), else -1
+  function automatic int prefetch_form_of(input word_t word);
+    if (word[31:30] != 2'b11 || word[26]) return -1;
+    if (word[29:24] == 6'b011000) return 2;
+    if (word[29:27] != 3'b111 || word[23:22] != 2'b10) return -1;
+    if (word[25:24] == 2'b01) return 0;
+    if (word[25:24] != 2'b00) return -1;
+    if (!word[21] && word[11:10] == 2'b00) return 1;
+    if (word[21] && word[11:10] == 2'b10 && word[14]) return 3 + 2 * word[15] + word[13];
+    return -1;
+  endfunction
+
+  function automatic bit is_hint(input word_t word);
+    return word[31:12] == 20'hd5032 && word[4:0] == 5'b11111;
+  endfunction
+
+  function automatic logic [111:0] hint_uop(input word_t word);
+    return {48'h0, word[20:5], 4'h5, 6'h00, NO_REGISTER, NO_REGISTER, NO_REGISTER, NO_REGISTER, 4'h0,
+            3'd0, 3'b000, 2'd0, 2'd1};
+  endfunction
+
+  // type 11: a HINT with the marker in rm; types 00 to 10: a LOAD of kind PRFM
+  function automatic logic [111:0] prefetch_uop(input word_t word, input logic [47:0] pc);
+    int          form;
+    logic [63:0] imm;
+    logic [5:0]  rn;
+    logic [5:0]  rm;
+    logic [1:0]  mode;
+    form = prefetch_form_of(word);
+    rn = {1'b0, word[9:5]};
+    rm = NO_REGISTER;
+    case (form)
+      0: begin
+        mode = 2'd0;
+        imm = {52'h0, word[21:10]} << ((word[4:3] == 2'b11) ? 0 : 3);
+      end
+      1: begin
+        mode = 2'd0;
+        imm = {32'h0, {23{word[20]}}, word[20:12]};
+      end
+      2: begin
+        mode = 2'd2;
+        rn = NO_REGISTER;
+        imm = {16'h0, pc} + {{43{word[23]}}, word[23:5], 2'b00};
+      end
+      default: begin
+        mode = 2'd1;
+        rm = {1'b0, word[20:16]};
+        imm = {60'h0, word[15:12]};
+      end
+    endcase
+    if (word[4:3] == 2'b11)
+      return {imm, 4'h5, 6'h00, NO_REGISTER, NO_REGISTER, PREFETCH_MARKER, NO_REGISTER, 4'h0, 3'd0,
+              3'b000, 2'd0, 2'd1};
+    return {imm, 4'h3, mode, 4'd6, {1'b0, word[4:0]}, rn, rm, NO_REGISTER, 4'h0, 3'd3, 3'b000, 2'd0,
+            2'd1};
+  endfunction
+
+  // fields seen, by form and slot: Rt[2:0] of type 11, Rn and Rm of type 11, types kept
+  bit [7:0]  marker_rt [7][8];
+  bit [31:0] marker_rn [7][8];
+  bit [31:0] marker_rm [7][8];
+  bit [2:0]  kept_types [7][8];
+  bit [7:0]  hint_slots;
+  int        marker_checks;
+  int        kept_checks;
+  int        hint_checks;
+
+  function automatic void check_fields(input accepted_item item, input int slot,
+                                       input logic [111:0] uop);
+    word_t        word;
+    int           form;
+    logic [111:0] expected;
+    word = item.bundle.instr[slot];
+    form = prefetch_form_of(word);
+    if (is_hint(word)) begin
+      expected = hint_uop(word);
+      hint_checks++;
+      hint_slots[slot] = 1'b1;
+    end else if (form >= 0) begin
+      expected = prefetch_uop(word, item.bundle.pc + 48'(4 * slot));
+      if (word[4:3] == 2'b11) begin
+        marker_checks++;
+        marker_rt[form][slot][word[2:0]] = 1'b1;
+        marker_rn[form][slot][word[9:5]] = 1'b1;
+        marker_rm[form][slot][word[20:16]] = 1'b1;
+      end else begin
+        kept_checks++;
+        kept_types[form][slot][word[4:3]] = 1'b1;
+      end
+    end else begin
+      return;
+    end
+    if (uop !== expected)
+      fail($sformatf("%08h in slot %0d of bundle %0d: %s, the interface gives %s", word, slot,
+                     item.number, uop_text(uop), uop_text(expected)));
+  endfunction
+
   // A micro-op is held to the bound when the rename output register loaded (rename_ready high, or
   // rename_valid low) at every edge that its latency counts, from the edge after its bundle's
   // capture to its own load. A refusal at the capture edge itself does not release it. Nor does
@@ -543,6 +652,7 @@
     counted = 1'b0;
     /* verilator unroll_disable */
     for (int i = 0; i < row.uops.size(); i++) begin
+      check_fields(item, row.uops[i].slot, out_q[0].uop);
       latency = int'(out_q[0].load_edge - item.capture);
       if (latency > worst) worst = latency;
       if (refused_after(item.capture, out_q[0].load_edge) == 0) begin
@@ -2071,6 +2181,69 @@
     end
   endtask
 
+  // Type 11 prefetches of every form in every slot, with every Rt[2:0], Rn and Rm in each slot
+  // over the 32 rows of a form. Then every form with types 00 to 10 and HINT instructions in
+  // every slot, and literal prefetches of type 11 whose address reads as a HINT number
+  // (0x1900 to 0x197C), which only the marker tells from a HINT.
+  task automatic prefetch_marker_sweep();
+    /* verilator unroll_disable */
+    for (int form = 0; form < 7; form++) begin
+      /* verilator unroll_disable */
+      for (int turn = 0; turn < 32; turn++) begin
+        word_t slot [8];
+        /* verilator unroll_disable */
+        for (int n = 0; n < 8; n++)
+          slot[n] = prefetch_fields(form, 24 + (turn + n) % 8, (turn + n) % 32, (turn + 3 * n) % 32,
+                                    1'((turn >> 2) + n));
+        send(bundle_of(slot, 8'hff));
+      end
+      /* verilator unroll_disable */
+      for (int turn = 0; turn < 8; turn++) begin
+        word_t slot [8];
+        /* verilator unroll_disable */
+        for (int n = 0; n < 8; n++)
+          slot[n] = ((turn + n) % 4 == 3) ? hint(rnd(0, 127))
+                  : prefetch_fields(form, 8 * ((turn + n) % 4) + rnd(0, 7), rnd(0, 31), rnd(0, 31),
+                                    1'(rnd(0, 1)));
+        send(bundle_of(slot, 8'hff));
+      end
+    end
+    /* verilator unroll_disable */
+    for (int turn = 0; turn < 8; turn++) begin
+      word_t       slot [8];
+      idu_bundle_t bundle;
+      logic [47:0] pc;
+      pc = 48'h1000 + 48'(16 * rnd(0, 64));
+      /* verilator unroll_disable */
+      for (int n = 0; n < 8; n++)
+        slot[n] = prfm_literal(rnd(24, 31), (int'(48'h1900 + 48'(4 * rnd(0, 31)) - pc) >> 2) - n);
+      bundle = bundle_of(slot, 8'hff);
+      bundle.pc = pc;
+      send(bundle);
+    end
+    drain();
+  endtask
+
+  // every form, slot and field value of the sweep seen in the checks of check_fields
+  task automatic prefetch_marker_seen();
+    int missing;
+    missing = 0;
+    /* verilator unroll_disable */
+    for (int form = 0; form < 7; form++) begin
+      /* verilator unroll_disable */
+      for (int n = 0; n < 8; n++) begin
+        if (marker_rt[form][n] != '1 || marker_rn[form][n] != '1 || (form >= 3 && marker_rm[form][n] != '1)
+            || kept_types[form][n] != 3'b111)
+          missing++;
+      end
+    end
+    if (missing > 0 || hint_slots != 8'hff)
+      fail($sformatf("prefetch fields: %0d of 56 form and slot pairs lack a value, HINT slots %08b",
+                     missing, hint_slots));
+    $display("prefetch fields: %0d type 11 with the marker, %0d of types 00 to 10, %0d HINT instructions checked",
+             marker_checks, kept_checks, hint_checks);
+  endtask
+
   task automatic run_decode();
     logic [3:0] fuse_values [5];
     logic [1:0] crack_values [5];
@@ -2101,6 +2274,8 @@
     end
     bitmask_sweep();
     branch_register_sweep();
+    prefetch_marker_sweep();
+    prefetch_marker_seen();
     /* verilator unroll_disable */
     for (int i = 0; i < 8; i++) $display("rename slot %0d carried %0d micro-ops", i, slot_uops[i]);
   endtask
