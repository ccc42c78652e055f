Release 1.3 configuration unit bench: counter saturation (E2) and ID.REV
0x02 (E3). The reference totals still count every event since the last
clear, and a counter is compared with its total or with all ones once the
total passes 0xFFFFFFFF. A new test presets both counters between clock
edges and checks every increment that the registered input holds from
each start within 16 of all ones, runs that reach and hold all ones,
clears and reads whose execution edge meets saturation, and a core reset
at all ones. The top bench cannot reach saturation, so it is tested here.

--- a/tests/unit/config/idu_config_tb.sv
+++ b/tests/unit/config/idu_config_tb.sv
@@ -130,7 +130,7 @@
   localparam logic [11:0] STATUS      = 12'h00C;
   localparam logic [11:0] FUSED_PAIRS = 12'h010;
   localparam logic [11:0] CRACKED     = 12'h014;
-  localparam logic [31:0] ID_VALUE    = 32'h4944_5501;
+  localparam logic [31:0] ID_VALUE    = 32'h4944_5502;
 
   int  errors;
   time longest_reload  = 0;
@@ -147,6 +147,7 @@
   // ==========================================================================
 
   bit              increments_on;
+  bit              increments_held;
   longint unsigned fused_total;
   longint unsigned cracked_total;
   logic            clear_fused;
@@ -155,12 +156,19 @@
   assign clear_fused   = u_config.u_core.command_valid & u_config.u_core.command_clear & !u_config.u_core.command_select;
   assign clear_cracked = u_config.u_core.command_valid & u_config.u_core.command_clear & u_config.u_core.command_select;
 
+  // The totals count every event since the last clear, and a counter reads
+  // its total or all ones once the total passes 0xFFFFFFFF.
+  function automatic logic [31:0] saturated(input longint unsigned total);
+    return (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : total[31:0];
+  endfunction
+
+  // While increments_held is set, the saturation test drives the increments.
   always @(posedge clk) begin
     #(clk_ps / 8);
     if (increments_on) begin
       fused_increment   <= 3'($urandom_range(4, 0));
       cracked_increment <= 4'($urandom_range(8, 0));
-    end else begin
+    end else if (!increments_held) begin
       fused_increment   <= '0;
       cracked_increment <= '0;
     end
@@ -186,11 +194,11 @@
 
   always @(negedge clk) begin
     if (core_reset_n === 1'b1 && started) begin
-      if (u_config.u_core.fused_pairs !== fused_total[31:0]) begin
-        fail($sformatf("FUSED_PAIRS counter %h, expected %h", u_config.u_core.fused_pairs, fused_total[31:0]));
+      if (u_config.u_core.fused_pairs !== saturated(fused_total)) begin
+        fail($sformatf("FUSED_PAIRS counter %h, expected %h", u_config.u_core.fused_pairs, saturated(fused_total)));
       end
-      if (u_config.u_core.cracked !== cracked_total[31:0]) begin
-        fail($sformatf("CRACKED counter %h, expected %h", u_config.u_core.cracked, cracked_total[31:0]));
+      if (u_config.u_core.cracked !== saturated(cracked_total)) begin
+        fail($sformatf("CRACKED counter %h, expected %h", u_config.u_core.cracked, saturated(cracked_total)));
       end
     end
   end
@@ -319,8 +327,9 @@
     end_total = (address == FUSED_PAIRS) ? fused_total : cracked_total;
     if (error !== 1'b0) begin
       fail($sformatf("counter read %h gave an error", address));
-    end else if (32'(read_data - start_total[31:0]) > 32'(end_total - start_total)) begin
-      fail($sformatf("counter read %h gave %h, outside %h to %h", address, read_data, start_total[31:0], end_total[31:0]));
+    end else if (32'(read_data - saturated(start_total)) > 32'(saturated(end_total) - saturated(start_total))) begin
+      fail($sformatf("counter read %h gave %h, outside %h to %h", address, read_data, saturated(start_total),
+                     saturated(end_total)));
     end
   endtask
 
@@ -411,7 +420,7 @@
     expect_read(FUSED_PAIRS, 32'h0, 1'b0);
     expect_read(CRACKED, 32'h0, 1'b0);
 
-    // wrap
+    // past all ones
     @(negedge clk);
     force u_config.u_core.u_fused_pairs.count = 32'hFFFF_FFF0;
     force u_config.u_core.u_cracked.count = 32'hFFFF_FFF8;
@@ -429,7 +438,7 @@
     increments_on = 1'b0;
     pclk_cycles(2);
     if (fused_total < 64'h1_0000_0000 || cracked_total < 64'h1_0000_0000) begin
-      fail("counters did not wrap");
+      fail("counters did not pass all ones");
     end
   endtask
 
@@ -598,7 +607,7 @@
       presetn = 1'b1;
       wait (apb_reset_n === 1'b1);
       expect_read(addresses[index], index == 0 ? ID_VALUE : index == 1 ? 32'hF : index == 2 ? 32'h3 :
-                  index == 3 ? 32'h2 : index == 4 ? fused_total[31:0] : 32'h0, index == 5);
+                  index == 3 ? 32'h2 : index == 4 ? saturated(fused_total) : 32'h0, index == 5);
       wait_config_landed();
       expect_write(FUSE_EN, 32'h9, 1'b0);
       wait_config_landed();
@@ -682,6 +691,322 @@
   endtask
 
   // ==========================================================================
+  // Saturation
+  // ==========================================================================
+
+  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+
+  int          saturation_checks;
+  int          sums_below;
+  int          sums_on;
+  int          sums_above;
+  int          clear_cases;
+  int          read_cases;
+  logic [31:0] deposit_fused;
+  logic [31:0] deposit_cracked;
+
+  task automatic expect_counts(input logic [31:0] fused_value, input logic [31:0] cracked_value, input string step);
+    saturation_checks++;
+    if (u_config.u_core.fused_pairs !== fused_value) begin
+      fail($sformatf("saturation, %s: FUSED_PAIRS %h, expected %h", step, u_config.u_core.fused_pairs, fused_value));
+    end
+    if (u_config.u_core.cracked !== cracked_value) begin
+      fail($sformatf("saturation, %s: CRACKED %h, expected %h", step, u_config.u_core.cracked, cracked_value));
+    end
+  endtask
+
+  // Presets both counters and the reference totals between clock edges.
+  task automatic deposit_counts(input logic [31:0] fused_value, input logic [31:0] cracked_value);
+    deposit_fused   = fused_value;
+    deposit_cracked = cracked_value;
+    force u_config.u_core.u_fused_pairs.count = deposit_fused;
+    force u_config.u_core.u_cracked.count     = deposit_cracked;
+    force fused_total                         = 64'(deposit_fused);
+    force cracked_total                       = 64'(deposit_cracked);
+    #1;
+    release u_config.u_core.u_fused_pairs.count;
+    release u_config.u_core.u_cracked.count;
+    release fused_total;
+    release cracked_total;
+  endtask
+
+  // Called at a falling edge of clk, so the inputs are registered at the
+  // next rising edge and added at the one after.
+  task automatic drive_increments(input int unsigned fused_value, input int unsigned cracked_value);
+    fused_increment   = 3'(fused_value);
+    cracked_increment = 4'(cracked_value);
+  endtask
+
+  function automatic void count_sum(input longint unsigned sum);
+    if (sum < 64'(ALL_ONES)) begin
+      sums_below++;
+    end else if (sum == 64'(ALL_ONES)) begin
+      sums_on++;
+    end else begin
+      sums_above++;
+    end
+  endfunction
+
+  // One increment from each start between 16 below all ones and all ones,
+  // for every size that the registered input holds. The two counters start
+  // at opposite ends of the range in each case.
+  task automatic saturation_sums();
+    logic [31:0] fused_start;
+    logic [31:0] cracked_start;
+    int unsigned fused_size;
+    for (int offset = 0; offset <= 16; offset++) begin
+      for (int unsigned size = 0; size < 16; size++) begin
+        fused_start   = ALL_ONES - 32'(16 - offset);
+        cracked_start = ALL_ONES - 32'(offset);
+        fused_size    = size % 8;
+        @(negedge clk);
+        drive_increments(fused_size, size);
+        @(negedge clk);
+        deposit_counts(fused_start, cracked_start);
+        drive_increments(0, 0);
+        @(negedge clk);
+        expect_counts(saturated(64'(fused_start) + fused_size), saturated(64'(cracked_start) + size),
+                      $sformatf("%h plus %0d, %h plus %0d", fused_start, fused_size, cracked_start, size));
+        count_sum(64'(fused_start) + fused_size);
+        count_sum(64'(cracked_start) + size);
+      end
+    end
+  endtask
+
+  // A constant increment from 16 below all ones, held for 24 edges, then
+  // random increments up to the register's largest value at all ones.
+  task automatic saturation_hold();
+    logic [31:0] fused_expected;
+    logic [31:0] cracked_expected;
+    int unsigned fused_size;
+    for (int unsigned size = 1; size < 16; size++) begin
+      fused_size = 1 + (size - 1) % 7;
+      @(negedge clk);
+      drive_increments(fused_size, size);
+      @(negedge clk);
+      fused_expected   = ALL_ONES - 16;
+      cracked_expected = ALL_ONES - 16;
+      deposit_counts(fused_expected, cracked_expected);
+      repeat (24) begin
+        @(negedge clk);
+        fused_expected   = saturated(64'(fused_expected) + fused_size);
+        cracked_expected = saturated(64'(cracked_expected) + size);
+        expect_counts(fused_expected, cracked_expected, $sformatf("run of %0d and %0d", fused_size, size));
+      end
+      drive_increments(0, 0);
+    end
+
+    @(negedge clk);
+    deposit_counts(ALL_ONES, ALL_ONES);
+    repeat (200) begin
+      drive_increments($urandom_range(7, 0), $urandom_range(15, 0));
+      @(negedge clk);
+      expect_counts(ALL_ONES, ALL_ONES, "random increments at all ones");
+    end
+    drive_increments(0, 0);
+  endtask
+
+  // Starts a counter access and presets both counters in the cycle in which
+  // the core takes the command. The counters add the steady increments at
+  // the next edge, and the command executes at the edge after that, so the
+  // snapshot holds the count after the first edge.
+  task automatic aligned_access(input logic        write,
+                                input logic [11:0] address,
+                                input logic [31:0] fused_start,
+                                input logic [31:0] cracked_start,
+                                input int unsigned fused_size,
+                                input int unsigned cracked_size,
+                                input logic [31:0] expected_read);
+    logic [31:0] read_data;
+    logic        error;
+    int          waits;
+    bit          aborted;
+    logic [31:0] fused_expected;
+    logic [31:0] cracked_expected;
+    bit          clear_fused_edge;
+    bit          clear_cracked_edge;
+    string       step;
+    step = $sformatf("%s %s from %h and %h, increments %0d and %0d", write ? "clear" : "read",
+                     address == FUSED_PAIRS ? "FUSED_PAIRS" : "CRACKED", fused_start, cracked_start,
+                     fused_size, cracked_size);
+    fork
+      begin
+        apb_access(write, address, '0, read_data, error, waits, aborted);
+      end
+      begin
+        @(negedge clk iff u_config.u_core.count_start === 1'b1);
+        deposit_counts(fused_start, cracked_start);
+        fused_expected   = fused_start;
+        cracked_expected = cracked_start;
+        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
+          @(negedge clk);
+          clear_fused_edge   = write && address == FUSED_PAIRS && edge_number == 2;
+          clear_cracked_edge = write && address == CRACKED && edge_number == 2;
+          fused_expected     = clear_fused_edge ? 32'(fused_size) : saturated(64'(fused_expected) + fused_size);
+          cracked_expected   = clear_cracked_edge ? 32'(cracked_size) : saturated(64'(cracked_expected) + cracked_size);
+          expect_counts(fused_expected, cracked_expected, $sformatf("%s, edge %0d", step, edge_number));
+        end
+      end
+    join
+    saturation_checks++;
+    if (error !== 1'b0 || read_data !== expected_read) begin
+      fail($sformatf("saturation, %s: access gave %h err %b, expected %h", step, read_data, error, expected_read));
+    end
+  endtask
+
+  // Clears meeting all ones. Start values are given by the count after the
+  // first edge: at all ones for a while, just saturated, landing on all ones
+  // at the edge before the clear, saturating at the clear edge, and
+  // saturating at the edge after it. The other counter stays at all ones.
+  task automatic saturation_clears();
+    int unsigned fused_sizes   [4] = '{0, 1, 4, 7};
+    int unsigned cracked_sizes [4] = '{0, 1, 8, 15};
+    int unsigned size;
+    logic [31:0] starts [6];
+    int          start_count;
+    foreach (fused_sizes[index]) begin
+      @(negedge clk);
+      drive_increments(fused_sizes[index], cracked_sizes[index]);
+      for (int select = 0; select < 2; select++) begin
+        size   = select ? cracked_sizes[index] : fused_sizes[index];
+        starts = '{ALL_ONES, ALL_ONES - size + 1, ALL_ONES - size, ALL_ONES - 2 * size + 1, ALL_ONES - 2 * size,
+                   ALL_ONES - 3 * size + 1};
+        start_count = (size == 0) ? 1 : 6;
+        for (int start = 0; start < start_count; start++) begin
+          if (select) begin
+            aligned_access(1'b1, CRACKED, ALL_ONES - fused_sizes[index], starts[start], fused_sizes[index], size, '0);
+          end else begin
+            aligned_access(1'b1, FUSED_PAIRS, starts[start], ALL_ONES - cracked_sizes[index], size,
+                           cracked_sizes[index], '0);
+          end
+          clear_cases++;
+        end
+      end
+    end
+    @(negedge clk);
+    drive_increments(0, 0);
+  endtask
+
+  // Reads whose snapshot edge sees all ones: just saturated by a carry out,
+  // just landed on all ones, held at all ones, and one count below it. The
+  // other counter holds a small value so that a wrong select shows.
+  task automatic saturation_reads();
+    int unsigned fused_sizes   [4] = '{0, 1, 4, 7};
+    int unsigned cracked_sizes [4] = '{0, 1, 8, 15};
+    int unsigned size;
+    logic [31:0] starts   [4];
+    logic [31:0] expected [4];
+    int          start_count;
+    foreach (fused_sizes[index]) begin
+      @(negedge clk);
+      drive_increments(fused_sizes[index], cracked_sizes[index]);
+      for (int select = 0; select < 2; select++) begin
+        size        = select ? cracked_sizes[index] : fused_sizes[index];
+        starts      = '{ALL_ONES, ALL_ONES - size + 1, ALL_ONES - size, ALL_ONES - size - 1};
+        expected    = '{ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES - 1};
+        start_count = (size == 0) ? 1 : 4;
+        for (int start = 0; start < start_count; start++) begin
+          if (select) begin
+            aligned_access(1'b0, CRACKED, 32'h0000_1000, starts[start], fused_sizes[index], size, expected[start]);
+          end else begin
+            aligned_access(1'b0, FUSED_PAIRS, starts[start], 32'h0000_1000, size, cracked_sizes[index],
+                           expected[start]);
+          end
+          read_cases++;
+        end
+      end
+    end
+
+    // unaligned reads at all ones, with the largest increments of a cycle
+    @(negedge clk);
+    drive_increments(4, 8);
+    @(negedge clk);
+    deposit_counts(ALL_ONES, ALL_ONES);
+    for (int round = 0; round < 4; round++) begin
+      expect_read((round % 2) ? CRACKED : FUSED_PAIRS, ALL_ONES, 1'b0);
+      read_cases++;
+    end
+    @(negedge clk);
+    drive_increments(0, 0);
+  endtask
+
+  // Core reset at all ones: the counters clear in reset, and after release
+  // they count from 0. The second pulse keeps the increments running.
+  task automatic saturation_core_reset();
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      @(negedge clk);
+      drive_increments(4 + 3 * pulse, 8 + 7 * pulse);
+      @(negedge clk);
+      deposit_counts(ALL_ONES - 1, ALL_ONES);
+      repeat (3) begin
+        @(negedge clk);
+        expect_counts(ALL_ONES, ALL_ONES, "before core reset");
+      end
+      rst_n = 1'b0;
+      @(negedge clk iff core_reset_n === 1'b0);
+      @(negedge clk);
+      expect_counts('0, '0, "in core reset");
+      #(reset_ps);
+      if (pulse == 0) begin
+        @(negedge clk);
+        drive_increments(0, 0);
+      end
+      rst_n = 1'b1;
+      wait (config_loaded === 1'b1);
+      @(negedge clk);
+      if (pulse == 0) begin
+        expect_counts('0, '0, "after core reset");
+        expect_read(FUSED_PAIRS, '0, 1'b0);
+        expect_read(CRACKED, '0, 1'b0);
+      end else begin
+        saturation_checks++;
+        if (u_config.u_core.fused_pairs > 32'h0001_0000 || u_config.u_core.cracked > 32'h0001_0000) begin
+          fail($sformatf("saturation: counters %h and %h after a core reset", u_config.u_core.fused_pairs,
+                         u_config.u_core.cracked));
+        end
+        check_counter_read(FUSED_PAIRS);
+        check_counter_read(CRACKED);
+      end
+      @(negedge clk);
+      drive_increments(0, 0);
+    end
+  endtask
+
+  task automatic test_counter_saturation();
+    int errors_before;
+    $display("test counter saturation");
+    errors_before   = errors;
+    increments_on   = 1'b0;
+    pclk_cycles(2);
+    @(negedge clk);
+    increments_held = 1'b1;
+    drive_increments(0, 0);
+
+    saturation_sums();
+    saturation_hold();
+    saturation_clears();
+    saturation_reads();
+    saturation_core_reset();
+
+    @(negedge clk);
+    drive_increments(0, 0);
+    increments_held = 1'b0;
+    pclk_cycles(2);
+    expect_write(FUSED_PAIRS, 32'h0, 1'b0);
+    expect_write(CRACKED, 32'h0, 1'b0);
+    expect_read(FUSED_PAIRS, 32'h0, 1'b0);
+    expect_read(CRACKED, 32'h0, 1'b0);
+
+    $display("  sums below all ones %0d, on it %0d, above it %0d; %0d clears, %0d reads, 2 core resets",
+             sums_below, sums_on, sums_above, clear_cases, read_cases);
+    if (errors == errors_before) begin
+      $display("saturation: PASS, %0d checks", saturation_checks);
+    end else begin
+      $display("saturation: FAIL, %0d errors, %0d checks", errors - errors_before, saturation_checks);
+    end
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -701,6 +1026,7 @@
     test_register_map();
     test_config_writes();
     test_counters();
+    test_counter_saturation();
     test_core_reset_alone();
     test_counter_access_at_core_reset();
     test_apb_reset_alone();
