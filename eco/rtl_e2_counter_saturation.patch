E2, release 1.3: FUSED_PAIRS and CRACKED saturate. An increment that
carries out of bit 31 leaves the count at 0xFFFFFFFF until a clear or a
core reset, so a counter read at long intervals shows the overflow. A
clear still keeps the increment of its own cycle.

--- a/rtl/idu_config_counter.sv
+++ b/rtl/idu_config_counter.sv
@@ -15,6 +15,7 @@
 
   logic [INCREMENT_WIDTH-1:0] increment_registered;
   logic [31:0]                increment_wide;
+  logic [32:0]                sum;
 
   // The increment is registered first, so that the adder is the only logic
   // in front of the count and the control logic's path ends at a flop.
@@ -27,15 +28,17 @@
   end
 
   assign increment_wide = {{(32 - INCREMENT_WIDTH){1'b0}}, increment_registered};
+  assign sum            = {1'b0, count} + {1'b0, increment_wide};
 
-  // A clear keeps the increment of its own cycle, so no event is lost.
+  // A clear keeps the increment of its own cycle, so no event is lost. A
+  // carry out of bit 31 holds the count at all ones until a clear.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       count <= '0;
     end else if (clear) begin
       count <= increment_wide;
     end else begin
-      count <= count + increment_wide;
+      count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
     end
   end
 
