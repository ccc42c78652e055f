D2: rename_valid and rename_slot_valid are checked low from the fall of rst_n in every run, and the rename_reset run drops rst_n 200 to 800 ps after a loading edge, alone and inside the reset_core run.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -1086,14 +1086,17 @@
     end
   end
 
-  // an edge in the same time step as the pin's fall is not judged, because the design may
-  // take it either way
+  // The rename port is closed from the fall of rst_n. An edge in the same time step as the fall
+  // is not judged, because the design may take it either way.
   function automatic void sample_core_reset();
     if (!rst_n) begin
       core_reset_seen = 1'b1;
-      if ($realtime > core_reset_fall_ns) core_reset_edges++;
-      if (core_reset_edges > 1 && rename_valid)
-        fail("rename_valid high with the core reset acting");
+      if ($realtime > core_reset_fall_ns) begin
+        core_reset_edges++;
+        if (rename_valid || rename_slot_valid != 8'h00)
+          fail($sformatf("rename_valid %0b, rename_slot_valid %08b at clk edge %0d of the core reset",
+                         rename_valid, rename_slot_valid, core_reset_edges));
+      end
       return;
     end
     if (core_reset_seen) core_reset_release();
@@ -3526,6 +3529,66 @@
   endtask
 
   // ==========================================================================
+  // Run: rename port at the fall of rst_n
+  // ==========================================================================
+
+  // Rows of eight ADD X1, X1, #1 every cycle with rename always ready. rst_n falls 200 to 800 ps
+  // after an edge that loaded the rename output register, one try in each 75 ps band. Both
+  // valids are read 1 ps after the fall and 20 ps before the next edge, where rename would take
+  // the slots.
+  task automatic run_rename_reset();
+    word_t adds [8];
+    int    open_at_fall;
+    int    taken_tries;
+    cycle_limit = cycle + 6000;
+    open_at_fall = 0;
+    taken_tries = 0;
+    /* verilator unroll_disable */
+    for (int i = 0; i < 8; i++) adds[i] = add_imm(1, 1, 1);
+    restore_start_state();
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      realtime edge_ns;
+      realtime offset_ns;
+      /* verilator unroll_disable */
+      repeat (80) send(bundle_of(adds, 8'hff));
+      wait_cycles(rnd(20, 40));
+      do begin
+        @(posedge clk);
+        edge_ns = $realtime;
+        #(0.05);
+      end while (!rename_valid);
+
+      offset_ns = 0.001 * (200 + 75 * k + rnd(0, 75));
+      #(edge_ns + offset_ns - $realtime);
+      fork
+        core_reset_pulse(RESET_MIN_NS);
+        begin
+          #(0.001);
+          if (rename_valid || rename_slot_valid != 8'h00) begin
+            open_at_fall++;
+            $display("rst_n fell %0d ps after a loading edge: rename_valid %0b, rename_slot_valid %08b 1 ps later",
+                     longint'(1000.0 * offset_ns), rename_valid, rename_slot_valid);
+          end
+          #(edge_ns + clk_period_ns - 0.02 - $realtime);
+          if (rename_valid && rename_ready) begin
+            taken_tries++;
+            $display("rst_n fell %0d ps after a loading edge: rename takes %0d micro-ops at the next edge",
+                     longint'(1000.0 * offset_ns), $countones(rename_slot_valid));
+          end
+        end
+      join
+      stim_q.delete();
+      wait (fetch_ready === 1'b1);
+      after_reset_check();
+    end
+    if (open_at_fall > 0 || taken_tries > 0)
+      fail($sformatf("rename port open after the fall of rst_n in %0d of 8 tries, micro-ops taken at the next edge in %0d",
+                     open_at_fall, taken_tries));
+    $display("run rename_reset: 8 core resets 200 to 800 ps after a loading edge, rename_valid and rename_slot_valid checked low from the fall of rst_n to the next edge");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -3538,7 +3601,8 @@
     if ($test$plusargs("seed=")) void'($urandom(seed));
     case (test_name)
       "workload", "latency", "nocrack", "decode", "fusion", "crack", "stall", "config",
-      "reset_core", "reset_apb", "reset_both", "random", "status_reset": ;
+      "reset_core", "reset_apb", "reset_both", "random", "status_reset",
+      "rename_reset": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -3615,10 +3679,12 @@
 
   initial begin
     wait (started);
-    // The status_reset run follows, because the bench holds twelve runs at most.
+    // The status_reset and rename_reset runs follow, because the bench holds twelve runs
+    // at most.
     if (test_name == "reset_core") begin
       run_reset_core();
       run_status_reset();
+      run_rename_reset();
       finish_run();
     end
   end
@@ -3657,6 +3723,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "rename_reset") begin
+      run_rename_reset();
+      finish_run();
+    end
+  end
 
   `include "tb/idu_tb_registers.svh"
 
