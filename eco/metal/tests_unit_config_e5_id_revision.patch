E5, release 1.5: the configuration unit bench expects ID 0x49445503
(REV 0x03) in its register reads.

--- a/tests/unit/config/idu_config_tb.sv
+++ b/tests/unit/config/idu_config_tb.sv
@@ -130,7 +130,7 @@
   localparam logic [11:0] STATUS      = 12'h00C;
   localparam logic [11:0] FUSED_PAIRS = 12'h010;
   localparam logic [11:0] CRACKED     = 12'h014;
-  localparam logic [31:0] ID_VALUE    = 32'h4944_5502;
+  localparam logic [31:0] ID_VALUE    = 32'h4944_5503;
 
   int  errors;
   time longest_reload  = 0;
