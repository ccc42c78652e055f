deliberate test bug: one bit of the prefetch type test of E1 inverted.
The classifier takes prefetches of type 01 (instr[4:3]) for hints and
keeps type 11 as a LOAD of kind PRFM.

--- a/build/r16/src/rtl/idu_dec_classify.sv
+++ b/build/r16/src/rtl/idu_dec_classify.sv
@@ -357,7 +357,7 @@
   // stays UNDEF.
   logic prefetch_hint;
 
-  assign prefetch_hint = ~simd & (instr[4:3] == 2'b11)
+  assign prefetch_hint = ~simd & (instr[4:3] == 2'b01)
                        & (((unsigned_group | (signed9_group & (instr[11:10] == 2'b00)) | (register_group & instr[14]))
                            & single_prefetch)
                           | (literal_group & (memory_size == 2'b11)));
