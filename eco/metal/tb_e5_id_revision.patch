E5, release 1.5: the ID register reads 0x49445503 (REV 0x03). The
testbench expects the new value in every ID read (register map, writes
to the read-only registers, reads after an APB reset and in test mode).

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -22,7 +22,7 @@
   localparam real TP_NS             = 10.0;
   localparam int  COUNTER_WAITS     = 6;
   localparam int  REGISTER_WAITS    = 0;
-  localparam logic [31:0] ID_VALUE  = 32'h49445502;
+  localparam logic [31:0] ID_VALUE  = 32'h49445503;
 
   // register fields of a HINT instruction and of a type-11 prefetch's HINT
   localparam logic [5:0] NO_REGISTER     = 6'b011111;
