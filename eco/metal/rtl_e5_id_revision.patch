E5: ID reads 0x49445503 (ID.REV 0x03).

--- a/rtl/idu_apb_slave.sv
+++ b/rtl/idu_apb_slave.sv
@@ -52,8 +52,8 @@
   localparam logic [11:0] OFFSET_FUSED_PAIRS = 12'h010;
   localparam logic [11:0] OFFSET_CRACKED     = 12'h014;
 
-  // "IDU" and revision 2
-  localparam logic [31:0] ID_VALUE           = 32'h4944_5502;
+  // "IDU" and revision 3
+  localparam logic [31:0] ID_VALUE           = 32'h4944_5503;
 
   localparam logic [3:0]  FUSE_EN_RESET      = 4'hF;
   localparam logic [1:0]  CRACK_MODE_RESET   = 2'h3;
