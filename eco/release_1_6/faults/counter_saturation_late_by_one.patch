deliberate test bug: the saturation compare of the event counter is one
count late. A sum of exactly 0x100000000 is not seen as an overflow and
wraps to 0, while larger sums still read 0xFFFFFFFF. Applies with patch -p1
from the project root to the sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_config_counter.sv
+++ b/build/r16/src/rtl/idu_config_counter.sv
@@ -38,7 +38,7 @@
     end else if (clear) begin
       count <= increment_wide;
     end else begin
-      count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+      count <= (sum > 33'h1_0000_0000) ? 32'hFFFF_FFFF : sum[31:0];
     end
   end
 
