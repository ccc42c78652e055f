deliberate test bug: the saturation compare of the event counter is one
count early. A sum of exactly 0xFFFFFFFE already reads 0xFFFFFFFF, so a
counter one below all ones is shown as saturated. Applies with patch -p1
from the project root to the sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_config_counter.sv
+++ b/build/r16/src/rtl/idu_config_counter.sv
@@ -38,7 +38,7 @@
     end else if (clear) begin
       count <= increment_wide;
     end else begin
-      count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+      count <= (sum >= 33'h0_FFFF_FFFE) ? 32'hFFFF_FFFF : sum[31:0];
     end
   end
 
