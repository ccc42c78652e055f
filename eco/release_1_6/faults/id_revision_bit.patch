deliberate test bug: a wrong ID bit. ID reads 0x49445507 in place of
0x49445503 (bit 2 set). Applies with patch -p1 from the project root to
the sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_apb_slave.sv
+++ b/build/r16/src/rtl/idu_apb_slave.sv
@@ -53,7 +53,7 @@
   localparam logic [11:0] OFFSET_CRACKED     = 12'h014;
 
   // "IDU" and revision 3
-  localparam logic [31:0] ID_VALUE           = 32'h4944_5503;
+  localparam logic [31:0] ID_VALUE           = 32'h4944_5507;
 
   localparam logic [3:0]  FUSE_EN_RESET      = 4'hF;
   localparam logic [1:0]  CRACK_MODE_RESET   = 2'h3;
