E3, release 1.3: ID.REV reads 0x02, so that software tells the
saturating counters of release 1.3 from those of release 1.2.

--- a/rtl/idu_apb_slave.sv
+++ b/rtl/idu_apb_slave.sv
@@ -52,8 +52,8 @@
   localparam logic [11:0] OFFSET_FUSED_PAIRS = 12'h010;
   localparam logic [11:0] OFFSET_CRACKED     = 12'h014;
 
-  // "IDU" and revision 1
-  localparam logic [31:0] ID_VALUE           = 32'h4944_5501;
+  // "IDU" and revision 2
+  localparam logic [31:0] ID_VALUE           = 32'h4944_5502;
 
   localparam logic [3:0]  FUSE_EN_RESET      = 4'hF;
   localparam logic [1:0]  CRACK_MODE_RESET   = 2'h3;
