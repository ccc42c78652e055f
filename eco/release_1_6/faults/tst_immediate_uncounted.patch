deliberate test bug: the predecode does not count a TST (immediate) pair.
Applies with patch -p1 from the project root to the sources that make
r16-src builds.

--- a/build/r16/src/rtl/idu_top_predecode.sv
+++ b/build/r16/src/rtl/idu_top_predecode.sv
@@ -94,8 +94,7 @@
                           | ((first[28:24] == 5'b01011) & ~first[21] & (first[23:22] != 2'b11) & (sf | ~first[15]))
                           | ((first[28:24] == 5'b01011) & first[21] & (first[23:22] == 2'b00) & (first[12:10] <= 3'd4)));
     assign test_first    = zero_destination & (first[30:29] == 2'b11)
-                         & (((first[28:24] == 5'b01010) & ~first[21] & (sf | ~first[15]))
-                          | ((first[28:23] == 6'b100100) & ~mask_reserved));
+                         & (first[28:24] == 5'b01010) & ~first[21] & (sf | ~first[15]);
     assign adrp_first    = first[31] & (first[28:24] == 5'b10000) & ~zero_destination;
 
     assign branch_second = (second[31:24] == 8'b01010100) & ~second[4];
