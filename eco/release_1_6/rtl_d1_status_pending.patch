D1: STATUS.PENDING reads 0 while CORE_RESET reads 1.

--- a/rtl/idu_apb_slave.sv
+++ b/rtl/idu_apb_slave.sv
@@ -246,7 +246,9 @@
   logic [31:0] read_data;
 
   assign register_done  = access_start & !select_counter;
-  assign config_pending = config_request | (config_dirty & core_running_sync);
+  // PENDING is 0 while CORE_RESET reads 1: the request is cleared one pclk
+  // edge after the core status falls, so it is qualified here as well.
+  assign config_pending = core_running_sync & (config_request | config_dirty);
 
   always_comb begin
     register_value = '0;
