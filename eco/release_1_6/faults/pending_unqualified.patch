deliberate test bug: PENDING formed as in release 1.5, the request not qualified by
the core status, so a STATUS read in the pclk cycle after the core reset is
seen returns 0x3. Applies with patch -p1 from the project root to the
sources that make r16-src builds.

--- a/build/r16/src/rtl/idu_apb_slave.sv
+++ b/build/r16/src/rtl/idu_apb_slave.sv
@@ -248,7 +248,7 @@
   assign register_done  = access_start & !select_counter;
   // PENDING is 0 while CORE_RESET reads 1: the request is cleared one pclk
   // edge after the core status falls, so it is qualified here as well.
-  assign config_pending = core_running_sync & (config_request | config_dirty);
+  assign config_pending = config_request | (config_dirty & core_running_sync);
 
   always_comb begin
     register_value = '0;
