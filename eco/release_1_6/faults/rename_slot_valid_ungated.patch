deliberate test bug: rename_slot_valid leaves the flops without the core reset
gate, so the slot valid bits stay high until the first clk edge of a core
reset. Applies with patch -p1 from the project root to the sources that
make r16-src builds.

--- a/build/r16/src/rtl/idu_top.sv
+++ b/build/r16/src/rtl/idu_top.sv
@@ -549,7 +549,7 @@
   );
 
   assign rename_valid      = rename_valid_flop & core_reset_n;
-  assign rename_slot_valid = rename_slot_valid_flop & {8{core_reset_n}};
+  assign rename_slot_valid = rename_slot_valid_flop;
 
   assign scan_out = 32'h0;
 
