D1: every STATUS read is checked for PENDING with CORE_RESET, and the status_reset run reads STATUS while a core reset meets a configuration request, alone and inside the reset_core run.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -1350,6 +1350,8 @@
     if ((write || result.slverr) && result.rdata != 32'h0)
       fail($sformatf("APB %s of %03h returned data %08h", write ? "write" : "error",
                      addr, result.rdata));
+    if (!write && addr == REG_STATUS && result.rdata[1:0] == 2'b11)
+      fail($sformatf("STATUS read %08h: PENDING high while CORE_RESET reads 1", result.rdata));
     if (!write || result.slverr) return;
     if (addr == REG_FUSE_EN || addr == REG_CRACK_MODE) begin
       realtime start_ns;
@@ -1547,6 +1549,14 @@
     wait_cycles(4);
   endtask
 
+  // A run that can follow another starts as after power-on: nothing in flight, rename ready and
+  // the reset configuration.
+  task automatic restore_start_state();
+    ready_mode = READY_ALWAYS;
+    drain();
+    if (reg_fuse_en != 4'hf || reg_crack_mode != 2'h3) set_config(4'hf, 2'h3);
+  endtask
+
   task automatic open_window();
     window_cycles = 0;
     window_uops = 0;
@@ -3428,6 +3438,94 @@
   endtask
 
   // ==========================================================================
+  // Run: STATUS while a core reset meets a configuration request
+  // ==========================================================================
+
+  // The FUSE_EN write raises its request as it completes, and rst_n falls 2, 4 or 6 ns after its
+  // setup edge, so the request is still up when the APB side sees the reset. Each offset runs
+  // twice, the reads starting one pclk later the second time, so that between them the six reads
+  // meet every edge from the second to the thirteenth after the setup edge.
+  task automatic run_status_reset();
+    int reads;
+    int reset_reads;
+    cycle_limit = cycle + 8000;
+    reads = 0;
+    reset_reads = 0;
+    restore_start_state();
+    /* verilator unroll_disable */
+    for (int step = 0; step < 6; step++) begin
+      realtime     offset_ns;
+      realtime     fall_ns;
+      logic [3:0]  value;
+      logic [31:0] status [6];
+      realtime     setup_ns [6];
+      bit          seen;
+
+      // traffic, with the configuration channel idle
+      wait_settled();
+      #(6.0 * TP_NS);
+      /* verilator unroll_disable */
+      repeat (150) send(probe_row());
+      wait_cycles(20);
+
+      offset_ns = 2.0 * (step / 2 + 1);
+      value = reg_fuse_en ^ 4'(rnd(1, 15));
+      fork
+        begin
+          apb_write(REG_FUSE_EN, {28'h0, value});
+          if (step % 2 == 1) @(posedge pclk);
+          /* verilator unroll_disable */
+          for (int i = 0; i < 6; i++) begin
+            apb_result_t result;
+            apb_read(REG_STATUS, result);
+            status[i] = result.rdata;
+            setup_ns[i] = $realtime - TP_NS * (result.waits + 1);
+            if (result.slverr || result.aborted || result.waits != 0)
+              fail($sformatf("STATUS read in core reset: error %0b, %0d wait states", result.slverr,
+                             result.waits));
+          end
+        end
+        begin
+          wait (apb_active && apb_psel && apb_pwrite && apb_paddr == REG_FUSE_EN);
+          @(posedge pclk);
+          #(offset_ns);
+          fall_ns = $realtime;
+          core_reset_pulse(150.0);
+        end
+      join
+      stim_q.delete();
+
+      $display("STATUS after a FUSE_EN write, rst_n low %.1f ns after its setup edge, reads from edge %0d: %h %h %h %h %h %h",
+               offset_ns, 2 + step % 2, status[0][1:0], status[1][1:0], status[2][1:0], status[3][1:0],
+               status[4][1:0], status[5][1:0]);
+
+      // PENDING until the reset is seen, then CORE_RESET alone; 0x3 is judged in apb_complete
+      seen = 1'b0;
+      /* verilator unroll_disable */
+      for (int i = 0; i < 6; i++) begin
+        reads++;
+        if (status[i] == 32'h1) begin
+          seen = 1'b1;
+          reset_reads++;
+        end else if (status[i] != 32'h3 && (seen || status[i] != 32'h2)) begin
+          fail($sformatf("STATUS read %0d after a FUSE_EN write, rst_n low from %.1f ns after its setup edge: %08h",
+                         i + 1, offset_ns, status[i]));
+        end
+        if (!status[i][0] && setup_ns[i] >= fall_ns + 2.0 * TC_NS + 2.0 * TP_NS)
+          fail($sformatf("STATUS read %08h %.1f ns after rst_n fell", status[i], setup_ns[i] - fall_ns));
+      end
+
+      // the written value reaches the copies with the reload
+      wait (fetch_ready === 1'b1);
+      wait_settled();
+      apb_expect(REG_FUSE_EN, {28'h0, value});
+      after_reset_check();
+    end
+    $display("run status_reset: %0d STATUS reads after FUSE_EN writes with rst_n falling 2, 4 and 6 ns after the setup edge checked, %0d of them with CORE_RESET 1",
+             reads, reset_reads);
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -3440,7 +3538,7 @@
     if ($test$plusargs("seed=")) void'($urandom(seed));
     case (test_name)
       "workload", "latency", "nocrack", "decode", "fusion", "crack", "stall", "config",
-      "reset_core", "reset_apb", "reset_both", "random": ;
+      "reset_core", "reset_apb", "reset_both", "random", "status_reset": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -3517,8 +3615,10 @@
 
   initial begin
     wait (started);
+    // The status_reset run follows, because the bench holds twelve runs at most.
     if (test_name == "reset_core") begin
       run_reset_core();
+      run_status_reset();
       finish_run();
     end
   end
@@ -3549,6 +3649,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "status_reset") begin
+      run_status_reset();
+      finish_run();
+    end
+  end
 
   `include "tb/idu_tb_registers.svh"
 
