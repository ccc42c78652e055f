E2, release 1.3: FUSED_PAIRS and CRACKED saturate at 0xFFFFFFFF. The
bench's expected counts saturate the same way. The config run adds exact
clears and reads around the change: clears written with all ones, the
largest increments of one cycle (rows of four fused pairs and rows of
eight cracks), one counter cleared while the other counts on, and rows
of type 11 prefetches, which count as neither. Saturation itself needs
about 2^30 cycles, so the run prints a note that it is not reached here.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -1339,9 +1339,14 @@
     #(6.0 * TP_NS);
   endtask
 
+  // a count that would pass 0xFFFFFFFF reads as 0xFFFFFFFF until a clear
+  function automatic logic [31:0] counter_value(input longint unsigned count);
+    return (count > 64'hffff_ffff) ? 32'hffff_ffff : 32'(count);
+  endfunction
+
   task automatic check_counters();
-    apb_expect(REG_FUSED_PAIRS, 32'(model_fused));
-    apb_expect(REG_CRACKED, 32'(model_cracked));
+    apb_expect(REG_FUSED_PAIRS, counter_value(model_fused));
+    apb_expect(REG_CRACKED, counter_value(model_cracked));
   endtask
 
   task automatic clear_counters();
@@ -1362,7 +1367,7 @@
     high = (addr == REG_FUSED_PAIRS) ? model_fused + open_fused : model_cracked + open_cracked;
     if (result.slverr || result.aborted) begin
       fail($sformatf("counter read of %03h in traffic ended in error", addr));
-    end else if (result.rdata < 32'(low) || result.rdata > 32'(high)) begin
+    end else if (result.rdata < counter_value(low) || result.rdata > counter_value(high)) begin
       fail($sformatf("counter %03h read %0d in traffic, expected %0d to %0d", addr,
                      result.rdata, low, high));
     end
@@ -2779,6 +2784,46 @@
     apb_write(REG_CRACKED, 0);
     apb_expect(REG_CRACKED, 32'h0);
     apb_expect(REG_FUSED_PAIRS, 32'(model_fused));
+    counter_steps();
+  endtask
+
+  // Clears with every pwdata bit set, so that a clear that loaded the bus would read as a
+  // saturated count, then the largest increments of one cycle (four fused pairs a row, eight
+  // cracks a row) with exact reads between, one counter cleared while the other keeps counting,
+  // and rows of type 11 prefetches, which count as neither.
+  task automatic counter_steps();
+    set_config(4'hf, 2'h3);
+    apb_write(REG_FUSED_PAIRS, 32'hffff_ffff);
+    apb_write(REG_CRACKED, 32'hffff_ffff);
+    check_counters();
+    /* verilator unroll_disable */
+    repeat (40) send(fused_row());
+    drain();
+    check_counters();
+    /* verilator unroll_disable */
+    repeat (40) send(ldp8_row());
+    drain();
+    check_counters();
+    apb_write(REG_CRACKED, 32'hffff_ffff);
+    check_counters();
+    /* verilator unroll_disable */
+    for (int i = 0; i < 24; i++) begin
+      word_t slot [8];
+      /* verilator unroll_disable */
+      for (int n = 0; n < 8; n++) slot[n] = gen_prefetch((n + i) % 7, 3);
+      if (i % 3 == 1) gen_pair(rnd(0, 3), slot[i % 7], slot[i % 7 + 1]);
+      if (i % 3 == 2) slot[i % 8] = ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63));
+      send(bundle_of(slot, 8'hff));
+    end
+    drain();
+    check_counters();
+    apb_write(REG_FUSED_PAIRS, 32'hffff_ffff);
+    check_counters();
+    /* verilator unroll_disable */
+    repeat (30) send(peak_row());
+    drain();
+    check_counters();
+    $display("note: counter saturation at 0xFFFFFFFF needs about 2^30 cycles and is not reached by this bench");
   endtask
 
   // ==========================================================================
