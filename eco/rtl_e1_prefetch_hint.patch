E1, release 1.3: a prefetch of an unallocated type (Rt[4:3] = 11) decodes
as one SYSTEM micro-op of opcode HINT, with no register, size 0 and no
access, in place of a LOAD of kind PRFM. Only the fields formed in D1
change. The immediate selects are left alone, so D2 forms the same value
as before and no gate is added on the D2 immediate paths.

--- a/rtl/idu_dec_classify.sv
+++ b/rtl/idu_dec_classify.sv
@@ -352,6 +352,16 @@
                              | (single_prefetch & signed9_group & (instr[11:10] != 2'b00))
                              | (register_group & ~instr[14]);
 
+  // A prefetch whose type field (Rt[4:3]) is unallocated is a hint. Only the
+  // defined forms count, so that an unallocated PRFUM or register offset
+  // stays UNDEF.
+  logic prefetch_hint;
+
+  assign prefetch_hint = ~simd & (instr[4:3] == 2'b11)
+                       & (((unsigned_group | (signed9_group & (instr[11:10] == 2'b00)) | (register_group & instr[14]))
+                           & single_prefetch)
+                          | (literal_group & (memory_size == 2'b11)));
+
   logic [3:0] single_base_kind;
   logic [3:0] single_kind;
 
@@ -660,9 +670,11 @@
   assign group_class = ({4{alu_immediate | alu_register}}          & CLASS_ALU)
                      | ({4{multiply_divide}}                       & CLASS_MULDIV)
                      | ({4{branch_any}}                            & CLASS_BRANCH)
-                     | ({4{memory_any & ~simd & memory_load}}      & CLASS_LOAD)
+                     | ({4{memory_any & ~simd & memory_load
+                           & ~prefetch_hint}}                      & CLASS_LOAD)
                      | ({4{memory_any & ~simd & ~memory_load}}     & CLASS_STORE)
-                     | ({4{exception_group | system_group}}        & CLASS_SYSTEM)
+                     | ({4{exception_group | system_group
+                           | prefetch_hint}}                       & CLASS_SYSTEM)
                      | ({4{fp_any}}                                & CLASS_FP)
                      | ({4{simd_group}}                            & CLASS_SIMD)
                      | ({4{memory_any & simd & memory_load}}       & CLASS_FPLOAD)
@@ -783,7 +795,7 @@
                       | ({6{branch_any}}                      & branch_opcode)
                       | ({6{system_group}}                    & system_opcode)
                       | ({6{exception_group}}                 & exception_opcode)
-                      | ({6{memory_any}}                      & memory_opcode)
+                      | ({6{memory_any & ~prefetch_hint}}     & memory_opcode)
                       | ({6{fp_any}}                          & fp_opcode)
                       | ({6{simd_group}}                      & {1'b0, simd_scalar, simd_opcode});
 
@@ -828,10 +840,10 @@
 
   logic [5:0] group_rd;
 
-  assign group_rd = rd_general ? general_d
-                  : rd_link    ? 6'd30
-                  : rd_vector  ? vector_d
-                  : memory_any ? memory_t
+  assign group_rd = rd_general                      ? general_d
+                  : rd_link                         ? 6'd30
+                  : rd_vector                       ? vector_d
+                  : (memory_any & ~prefetch_hint)   ? memory_t
                   : UNUSED;
 
   // rn
@@ -841,7 +853,7 @@
 
   assign rn_general = addsub_imm_group | logical_imm_group | bitfield_group | extract_group | alu_register
                     | multiply_divide | branch_reg_group
-                    | (memory_any & ~literal_group) | (fp_convert & fp_from_general) | copy_from_general;
+                    | (memory_any & ~literal_group & ~prefetch_hint) | (fp_convert & fp_from_general) | copy_from_general;
   assign rn_from_t  = compare_branch_group | test_branch_group | system_msr | system_sys;
   assign rn_vector  = (fp_any & ~fp_immediate_group & ~(fp_convert & fp_from_general))
                     | (simd_group & ~simd_modimm & ~copy_from_general);
@@ -863,7 +875,7 @@
 
   assign rm_general = logical_shift_group | addsub_shift_group | addsub_ext_group | carry_group
                     | (ccmp_group & ~instr[11]) | csel_group | source2_group | extract_group | multiply_divide
-                    | register_group | (structure_group & structure_post & (field_m != 5'b11111));
+                    | (register_group & ~prefetch_hint) | (structure_group & structure_post & (field_m != 5'b11111));
   assign rm_status  = exclusive_group & ~memory_load_bit & ~exclusive_o2;
   assign rm_vector  = fp_source2_group | fp_ccmp_group | fp_select_group | fp_source3_group
                     | (fp_compare_group & ~fp_compare_zero)
@@ -936,6 +948,7 @@
               : test_branch_group                                    ? {2'b01, instr[31]}
               : (pcrel_group | branch_imm_group | cond_branch_group
                  | branch_reg_group)                                 ? 3'd3
+              : prefetch_hint                                        ? 3'd0
               : memory_any                                           ? memory_size_field
               : fp_any                                               ? fp_size
               : simd_group                                           ? simd_size
