E3, release 1.3: the ID register reads 0x49445502 (REV 0x02). The
testbench expects the new value in every ID read (register map, writes
to the read-only registers, reads after an APB reset and in test mode).

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -22,7 +22,7 @@
   localparam real TP_NS             = 10.0;
   localparam int  COUNTER_WAITS     = 6;
   localparam int  REGISTER_WAITS    = 0;
-  localparam logic [31:0] ID_VALUE  = 32'h49445501;
+  localparam logic [31:0] ID_VALUE  = 32'h49445502;
 
   // ==========================================================================
   // Bench limits
