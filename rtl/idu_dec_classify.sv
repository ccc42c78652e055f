// ============================================================================
// idu_dec_classify.sv
// A64 classifier and register fields for D1
// ============================================================================

module idu_dec_classify (
  input  logic [31:0] instr,

  // micro-op fields
  output logic        undefined,
  output logic [3:0]  uop_class,
  output logic [5:0]  opcode,
  output logic [5:0]  rd,
  output logic [5:0]  rn,
  output logic [5:0]  rm,
  output logic [5:0]  ra,
  output logic [3:0]  cond,
  output logic [2:0]  size,
  output logic        flag_s,
  output logic        flag_p,
  output logic        flag_w,

  // immediate selects for D2
  output logic        imm_addsub,
  output logic        imm_logical,
  output logic        imm_shift,
  output logic        imm_ccmp,
  output logic        imm_bitfield,
  output logic        imm_extract,
  output logic        imm_movw,
  output logic        imm_movk,
  output logic        imm_adr,
  output logic        imm_adrp,
  output logic        imm_branch26,
  output logic        imm_branch19,
  output logic        imm_branch14,
  output logic        imm_literal,
  output logic        imm_unsigned,
  output logic        imm_signed9,
  output logic        imm_pair,
  output logic        imm_register,
  output logic        imm_raw,
  output logic        imm_system,
  output logic        post_index
);

  // ==========================================================================
  // Instruction fields
  // ==========================================================================

  logic       sf;
  logic [1:0] opc;
  logic       flag_bit;
  logic       simd;
  logic [4:0] field_d;
  logic [4:0] field_n;
  logic [4:0] field_m;
  logic [4:0] field_a;
  logic       wide_n;
  logic [5:0] imms;

  assign sf       = instr[31];
  assign opc      = instr[30:29];
  assign flag_bit = instr[29];
  assign simd     = instr[26];
  assign field_d  = instr[4:0];
  assign field_n  = instr[9:5];
  assign field_m  = instr[20:16];
  assign field_a  = instr[14:10];
  assign wide_n   = instr[22];
  assign imms     = instr[15:10];

  localparam logic [5:0] UNUSED = 6'b011111;

  localparam logic [3:0] CLASS_ALU     = 4'h0;
  localparam logic [3:0] CLASS_MULDIV  = 4'h1;
  localparam logic [3:0] CLASS_BRANCH  = 4'h2;
  localparam logic [3:0] CLASS_LOAD    = 4'h3;
  localparam logic [3:0] CLASS_STORE   = 4'h4;
  localparam logic [3:0] CLASS_SYSTEM  = 4'h5;
  localparam logic [3:0] CLASS_FP      = 4'h6;
  localparam logic [3:0] CLASS_SIMD    = 4'h7;
  localparam logic [3:0] CLASS_FPLOAD  = 4'h8;
  localparam logic [3:0] CLASS_FPSTORE = 4'h9;
  localparam logic [3:0] CLASS_UNDEF   = 4'hF;

  // ==========================================================================
  // Integer data processing, immediate
  // ==========================================================================

  logic pcrel_group;
  logic addsub_imm_group;
  logic logical_imm_group;
  logic movewide_group;
  logic bitfield_group;
  logic extract_group;

  assign pcrel_group       = (instr[28:24] == 5'b10000);
  assign addsub_imm_group  = (instr[28:23] == 6'b100010);
  assign logical_imm_group = (instr[28:23] == 6'b100100);
  assign movewide_group    = (instr[28:23] == 6'b100101);
  assign bitfield_group    = (instr[28:23] == 6'b100110);
  assign extract_group     = (instr[28:23] == 6'b100111);

  // bitmask reserved when the element is all ones or no element size fits
  logic [5:0] mask_length;
  logic [5:0] mask_levels;
  logic       mask_reserved;

  assign mask_length = {wide_n, ~imms[5:1]};

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_levels
    assign mask_levels[bit_index] = |mask_length[5:bit_index];
  end

  assign mask_reserved = ((imms & mask_levels) == mask_levels) | (~sf & wide_n);

  logic logical_imm_bad;
  logic movewide_bad;
  logic bitfield_bad;
  logic extract_bad;

  assign logical_imm_bad = mask_reserved;
  assign movewide_bad    = (opc == 2'b01) | (~sf & instr[22]);
  assign bitfield_bad    = (opc == 2'b11) | (sf != wide_n) | (~sf & (instr[21] | imms[5]));
  assign extract_bad     = (opc != 2'b00) | instr[21] | (sf != wide_n) | (~sf & imms[5]);

  // ==========================================================================
  // Integer data processing, register
  // ==========================================================================

  logic logical_shift_group;
  logic addsub_shift_group;
  logic addsub_ext_group;
  logic carry_group;
  logic ccmp_group;
  logic csel_group;
  logic source2_group;
  logic source1_group;
  logic source3_group;

  assign logical_shift_group = (instr[28:24] == 5'b01010);
  assign addsub_shift_group  = (instr[28:24] == 5'b01011) & ~instr[21];
  assign addsub_ext_group    = (instr[28:24] == 5'b01011) & instr[21];
  assign carry_group         = (instr[28:21] == 8'b11010000);
  assign ccmp_group          = (instr[28:21] == 8'b11010010);
  assign csel_group          = (instr[28:21] == 8'b11010100);
  assign source2_group       = ~instr[30] & (instr[28:21] == 8'b11010110);
  assign source1_group       = instr[30] & (instr[28:21] == 8'b11010110);
  assign source3_group       = (instr[28:24] == 5'b11011);

  // two-source operations
  logic divide_op;
  logic shift_op;

  assign divide_op = (instr[15:11] == 5'b00001);
  assign shift_op  = (instr[15:12] == 4'b0010);

  // one-source operations
  logic source1_known;

  assign source1_known = (instr[15:13] == 3'b000) & ~((instr[12:10] == 3'b011) & ~sf) & ~(instr[12:11] == 2'b11);

  // three-source operations, op31:o0
  logic [3:0] multiply_select;
  logic       multiply_known;
  logic       multiply_long;

  assign multiply_select = {instr[23:21], instr[15]};
  assign multiply_long   = (multiply_select != 4'b0000) & (multiply_select != 4'b0001);
  assign multiply_known  = (multiply_select == 4'b0000) | (multiply_select == 4'b0001)
                         | (multiply_select == 4'b0010) | (multiply_select == 4'b0011)
                         | (multiply_select == 4'b0100) | (multiply_select == 4'b1010)
                         | (multiply_select == 4'b1011) | (multiply_select == 4'b1100);

  logic logical_shift_bad;
  logic addsub_shift_bad;
  logic addsub_ext_bad;
  logic carry_bad;
  logic ccmp_bad;
  logic csel_bad;
  logic source2_bad;
  logic source1_bad;
  logic source3_bad;

  assign logical_shift_bad = ~sf & imms[5];
  assign addsub_shift_bad  = (instr[23:22] == 2'b11) | (~sf & imms[5]);
  assign addsub_ext_bad    = (instr[23:22] != 2'b00) | (instr[12:10] > 3'd4);
  assign carry_bad         = (instr[15:10] != 6'b000000);
  assign ccmp_bad          = ~flag_bit | instr[10] | instr[4];
  assign csel_bad          = flag_bit | instr[11];
  assign source2_bad       = flag_bit | ~(divide_op | shift_op);
  assign source1_bad       = flag_bit | (instr[20:16] != 5'b00000) | ~source1_known;
  assign source3_bad       = (opc != 2'b00) | ~multiply_known | (~sf & multiply_long);

  // ==========================================================================
  // Branches, exception generation and system
  // ==========================================================================

  logic branch_imm_group;
  logic compare_branch_group;
  logic test_branch_group;
  logic cond_branch_group;
  logic exception_group;
  logic system_group;
  logic branch_reg_group;

  assign branch_imm_group     = (instr[30:26] == 5'b00101);
  assign compare_branch_group = (instr[30:25] == 6'b011010);
  assign test_branch_group    = (instr[30:25] == 6'b011011);
  assign cond_branch_group    = (instr[31:25] == 7'b0101010);
  assign exception_group      = (instr[31:24] == 8'b11010100);
  assign system_group         = (instr[31:22] == 10'b1101010100);
  assign branch_reg_group     = (instr[31:25] == 7'b1101011);

  logic cond_branch_bad;

  assign cond_branch_bad = instr[24] | instr[4];

  // exception generation by opc:op2:LL
  logic [7:0] exception_select;
  logic       exception_svc;
  logic       exception_hvc;
  logic       exception_smc;
  logic       exception_brk;
  logic       exception_hlt;
  logic       exception_dcps;

  assign exception_select = {instr[23:21], instr[4:0]};
  assign exception_svc    = (exception_select == 8'b000_00001);
  assign exception_hvc    = (exception_select == 8'b000_00010);
  assign exception_smc    = (exception_select == 8'b000_00011);
  assign exception_brk    = (exception_select == 8'b001_00000);
  assign exception_hlt    = (exception_select == 8'b010_00000);
  assign exception_dcps   = (instr[23:21] == 3'b101) & (instr[4:2] == 3'b000) & (instr[1:0] != 2'b00);

  logic exception_bad;

  assign exception_bad = ~(exception_svc | exception_hvc | exception_smc | exception_brk | exception_hlt | exception_dcps);

  // system instructions
  logic       system_read;
  logic [1:0] system_op0;
  logic [2:0] system_op1;
  logic [3:0] system_crn;
  logic [2:0] system_op2;
  logic       system_rt_zero;

  assign system_read    = instr[21];
  assign system_op0     = instr[20:19];
  assign system_op1     = instr[18:16];
  assign system_crn     = instr[15:12];
  assign system_op2     = instr[7:5];
  assign system_rt_zero = (field_d == 5'b11111);

  logic system_hint;
  logic system_barrier_space;
  logic system_clrex;
  logic system_dsb;
  logic system_dmb;
  logic system_isb;
  logic system_pstate;
  logic system_sys;
  logic system_sysl;
  logic system_msr;
  logic system_mrs;

  assign system_hint          = system_group & ~system_read & (system_op0 == 2'b00) & (system_op1 == 3'b011) & (system_crn == 4'b0010) & system_rt_zero;
  assign system_barrier_space = system_group & ~system_read & (system_op0 == 2'b00) & (system_op1 == 3'b011) & (system_crn == 4'b0011) & system_rt_zero;
  assign system_clrex         = system_barrier_space & (system_op2 == 3'b010);
  assign system_dsb           = system_barrier_space & (system_op2 == 3'b100);
  assign system_dmb           = system_barrier_space & (system_op2 == 3'b101);
  assign system_isb           = system_barrier_space & (system_op2 == 3'b110);
  assign system_pstate        = system_group & ~system_read & (system_op0 == 2'b00) & (system_crn == 4'b0100) & system_rt_zero
                              & (({system_op1, system_op2} == 6'b000_101) | ({system_op1, system_op2} == 6'b011_110)
                                 | ({system_op1, system_op2} == 6'b011_111));
  assign system_sys           = system_group & ~system_read & (system_op0 == 2'b01);
  assign system_sysl          = system_group & system_read & (system_op0 == 2'b01);
  assign system_msr           = system_group & ~system_read & system_op0[1];
  assign system_mrs           = system_group & system_read & system_op0[1];

  logic system_bad;

  assign system_bad = ~(system_hint | system_clrex | system_dsb | system_dmb | system_isb | system_pstate
                        | system_sys | system_sysl | system_msr | system_mrs);

  // register branches
  logic       branch_reg_form;
  logic [3:0] branch_reg_op;
  logic       branch_reg_known;
  logic       branch_return_form;

  assign branch_reg_form    = (instr[20:10] == 11'b11111_000000) & (field_d == 5'b00000);
  assign branch_reg_op      = instr[24:21];
  assign branch_return_form = (field_n == 5'b11111);
  assign branch_reg_known   = (branch_reg_op == 4'b0000) | (branch_reg_op == 4'b0001) | (branch_reg_op == 4'b0010)
                            | (((branch_reg_op == 4'b0100) | (branch_reg_op == 4'b0101)) & branch_return_form);

  logic branch_reg_bad;

  assign branch_reg_bad = ~branch_reg_form | ~branch_reg_known;

  // ==========================================================================
  // Loads and stores
  // ==========================================================================

  logic simd_multiple_group;
  logic simd_single_group;
  logic exclusive_group;
  logic literal_group;
  logic pair_group;
  logic unsigned_group;
  logic signed9_group;
  logic register_group;

  assign simd_multiple_group = ~instr[31] & (((instr[29:23] == 7'b0011000) & (instr[21:16] == 6'b000000))
                                             | ((instr[29:23] == 7'b0011001) & ~instr[21]));
  assign simd_single_group   = ~instr[31] & (((instr[29:23] == 7'b0011010) & (instr[20:16] == 5'b00000))
                                             | (instr[29:23] == 7'b0011011));
  assign exclusive_group     = (instr[29:24] == 6'b001000);
  assign literal_group       = (instr[29:27] == 3'b011) & (instr[25:24] == 2'b00);
  assign pair_group          = (instr[29:27] == 3'b101) & ~instr[25];
  assign unsigned_group      = (instr[29:27] == 3'b111) & (instr[25:24] == 2'b01);
  assign signed9_group       = (instr[29:27] == 3'b111) & (instr[25:24] == 2'b00) & ~instr[21];
  assign register_group      = (instr[29:27] == 3'b111) & (instr[25:24] == 2'b00) & instr[21] & (instr[11:10] == 2'b10);

  logic [1:0] memory_size;
  logic [1:0] memory_opc;
  logic       memory_load_bit;

  assign memory_size     = instr[31:30];
  assign memory_opc      = instr[23:22];
  assign memory_load_bit = instr[22];

  // single-register kinds
  logic single_group;
  logic single_prefetch;
  logic single_signed64;
  logic single_signed32;
  logic single_load;
  logic single_unprivileged;
  logic single_bad;

  assign single_group        = unsigned_group | signed9_group | register_group;
  assign single_prefetch     = ~simd & (memory_opc == 2'b10) & (memory_size == 2'b11);
  assign single_signed64     = ~simd & (memory_opc == 2'b10) & (memory_size != 2'b11);
  assign single_signed32     = ~simd & (memory_opc == 2'b11);
  assign single_load         = simd ? memory_opc[0] : (memory_opc != 2'b00);
  assign single_unprivileged = signed9_group & (instr[11:10] == 2'b10);
  assign single_bad          = (simd ? (memory_opc[1] & (memory_size != 2'b00)) : ((memory_opc == 2'b11) & memory_size[1]))
                             | (single_unprivileged & simd)
                             | (single_prefetch & signed9_group & (instr[11:10] != 2'b00))
                             | (register_group & ~instr[14]);

  // A prefetch whose type field (Rt[4:3]) is unallocated is a hint. Only the
  // defined forms count, so that an unallocated PRFUM or register offset
  // stays UNDEF.
  logic prefetch_hint;

  assign prefetch_hint = ~simd & (instr[4:3] == 2'b11)
                       & (((unsigned_group | (signed9_group & (instr[11:10] == 2'b00)) | (register_group & instr[14]))
                           & single_prefetch)
                          | (literal_group & (memory_size == 2'b11)));

  logic [3:0] single_base_kind;
  logic [3:0] single_kind;

  assign single_base_kind = ({4{single_signed64}} & 4'd1)
                          | ({4{single_signed32}} & 4'd2)
                          | ({4{single_prefetch}} & 4'd6);

  // unprivileged kinds: LDT, LDTSX, LDTSW and STT
  assign single_kind = ~single_unprivileged ? single_base_kind
                     : single_load          ? (single_base_kind + 4'd3)
                     : 4'd1;

  logic [2:0] single_size;

  assign single_size = (simd & memory_opc[1]) ? 3'd4 : {1'b0, memory_size};

  // literal
  logic       literal_bad;
  logic [3:0] literal_kind;
  logic [2:0] literal_size;

  assign literal_bad  = simd & (memory_size == 2'b11);
  assign literal_kind = simd ? 4'd0 : {1'b0, memory_size == 2'b11, memory_size == 2'b11, memory_size == 2'b10};
  assign literal_size = (simd & memory_size[1]) ? 3'd4 : {2'b01, memory_size[0]};

  // pairs
  logic       pair_bad;
  logic       pair_signed;
  logic [2:0] pair_size;

  assign pair_signed = ~simd & (memory_size == 2'b01);
  assign pair_bad    = simd ? (memory_size == 2'b11)
                            : ((memory_size == 2'b11) | (pair_signed & (~memory_load_bit | (instr[24:23] == 2'b00))));
  assign pair_size   = simd ? (3'd2 + {1'b0, memory_size}) : {2'b01, memory_size[1]};

  // exclusive and ordered, o2:o1:o0
  logic       exclusive_o2;
  logic       exclusive_o1;
  logic       exclusive_o0;
  logic       exclusive_pair;
  logic       exclusive_bad;
  logic [3:0] exclusive_kind;

  assign exclusive_o2   = instr[23];
  assign exclusive_o1   = instr[21];
  assign exclusive_o0   = instr[15];
  assign exclusive_pair = ~exclusive_o2 & exclusive_o1;
  assign exclusive_bad  = (exclusive_o2 & (exclusive_o1 | ~exclusive_o0)) | (exclusive_pair & ~instr[31]);

  always_comb begin
    case ({exclusive_o2, exclusive_o1, exclusive_o0, memory_load_bit})
      4'b0000: exclusive_kind = 4'd2;
      4'b0010: exclusive_kind = 4'd3;
      4'b0001: exclusive_kind = 4'd7;
      4'b0011: exclusive_kind = 4'd8;
      4'b0100: exclusive_kind = 4'd5;
      4'b0110: exclusive_kind = 4'd6;
      4'b0101: exclusive_kind = 4'd10;
      4'b0111: exclusive_kind = 4'd11;
      4'b1010: exclusive_kind = 4'd4;
      default: exclusive_kind = 4'd9;
    endcase
  end

  // SIMD structures
  logic [3:0] multiple_opcode;
  logic       multiple_bad;
  logic [1:0] lane_opcode;
  logic [1:0] lane_size;
  logic       single_lane_bad;
  logic [2:0] single_lane_size;

  assign multiple_opcode = instr[15:12];
  assign multiple_bad    = ~((multiple_opcode == 4'b0000) | (multiple_opcode == 4'b0010) | (multiple_opcode == 4'b0100)
                             | (multiple_opcode == 4'b0110) | (multiple_opcode == 4'b0111) | (multiple_opcode == 4'b1000)
                             | (multiple_opcode == 4'b1010))
                         | ((instr[11:10] == 2'b11) & ~instr[30]
                            & ((multiple_opcode == 4'b0000) | (multiple_opcode == 4'b0100) | (multiple_opcode == 4'b1000)));

  assign lane_opcode        = instr[15:14];
  assign lane_size          = instr[11:10];
  assign single_lane_bad    = ((lane_opcode == 2'b01) & lane_size[0])
                            | ((lane_opcode == 2'b10) & (lane_size[1] | ((lane_size == 2'b01) & instr[12])))
                            | ((lane_opcode == 2'b11) & (~memory_load_bit | instr[12]));

  always_comb begin
    case (lane_opcode)
      2'b00:   single_lane_size = 3'd0;
      2'b01:   single_lane_size = 3'd1;
      2'b10:   single_lane_size = {2'b01, lane_size[0]};
      default: single_lane_size = {1'b0, lane_size};
    endcase
  end

  logic structure_group;
  logic structure_post;

  assign structure_group = simd_multiple_group | simd_single_group;
  assign structure_post  = instr[23];

  // ==========================================================================
  // Floating point and Advanced SIMD
  // ==========================================================================

  logic fp_base;
  logic fp_fixed_group;
  logic fp_integer_group;
  logic fp_source1_group;
  logic fp_compare_group;
  logic fp_immediate_group;
  logic fp_ccmp_group;
  logic fp_source2_group;
  logic fp_select_group;
  logic fp_source3_group;

  assign fp_base            = ~instr[30] & (instr[28:24] == 5'b11110);
  assign fp_fixed_group     = fp_base & ~instr[21];
  assign fp_integer_group   = fp_base & instr[21] & (instr[15:10] == 6'b000000);
  assign fp_source1_group   = fp_base & instr[21] & (instr[14:10] == 5'b10000);
  assign fp_compare_group   = fp_base & instr[21] & (instr[13:10] == 4'b1000);
  assign fp_immediate_group = fp_base & instr[21] & (instr[12:10] == 3'b100);
  assign fp_ccmp_group      = fp_base & instr[21] & (instr[11:10] == 2'b01);
  assign fp_source2_group   = fp_base & instr[21] & (instr[11:10] == 2'b10);
  assign fp_select_group    = fp_base & instr[21] & (instr[11:10] == 2'b11);
  assign fp_source3_group   = ~instr[30] & (instr[28:24] == 5'b11111);

  logic fp_convert;
  logic fp_arithmetic;
  logic fp_bad;

  assign fp_convert    = fp_fixed_group | fp_integer_group;
  assign fp_arithmetic = fp_source1_group | fp_compare_group | fp_immediate_group | fp_ccmp_group
                       | fp_source2_group | fp_select_group | fp_source3_group;
  assign fp_bad        = flag_bit | (fp_arithmetic & instr[31]);

  // conversions that read a general register
  logic fp_from_general;

  assign fp_from_general = (instr[18:17] == 2'b01) | (fp_integer_group & (instr[18:16] == 3'b111));

  // vector space and scalar space share the group patterns
  logic simd_vector;
  logic simd_scalar;
  logic simd_space;

  assign simd_vector = ~instr[31] & ~instr[28];
  assign simd_scalar = (instr[31:30] == 2'b01) & instr[28];
  assign simd_space  = simd_vector | simd_scalar;

  logic simd_three_same;
  logic simd_three_diff;
  logic simd_two_misc;
  logic simd_across;
  logic simd_copy;
  logic simd_table;
  logic simd_permute;
  logic simd_extract;
  logic simd_modimm;
  logic simd_shift;
  logic simd_element;

  assign simd_three_same = simd_space & (instr[27:24] == 4'b1110) & instr[21] & instr[10];
  assign simd_three_diff = simd_space & (instr[27:24] == 4'b1110) & instr[21] & (instr[11:10] == 2'b00);
  assign simd_two_misc   = simd_space & (instr[27:24] == 4'b1110) & (instr[21:17] == 5'b10000) & (instr[11:10] == 2'b10);
  assign simd_across     = simd_space & (instr[27:24] == 4'b1110) & (instr[21:17] == 5'b11000) & (instr[11:10] == 2'b10);
  assign simd_copy       = simd_space & (instr[27:21] == 7'b1110000) & ~instr[15] & instr[10];
  assign simd_table      = simd_vector & (instr[29:24] == 6'b001110) & ~instr[21] & ~instr[15] & (instr[11:10] == 2'b00);
  assign simd_permute    = simd_vector & (instr[29:24] == 6'b001110) & ~instr[21] & ~instr[15] & (instr[11:10] == 2'b10);
  assign simd_extract    = simd_vector & (instr[29:24] == 6'b101110) & ~instr[21] & ~instr[15] & ~instr[10];
  assign simd_modimm     = simd_vector & (instr[28:19] == 10'b0111100000) & instr[10];
  assign simd_shift      = simd_space & (instr[27:23] == 5'b11110) & (instr[22:19] != 4'b0000) & instr[10];
  assign simd_element    = simd_space & (instr[27:24] == 4'b1111) & ~instr[10];

  logic simd_group;

  assign simd_group = simd_three_same | simd_three_diff | simd_two_misc | simd_across | simd_copy | simd_table
                    | simd_permute | simd_extract | simd_modimm | simd_shift | simd_element;

  logic [3:0] simd_opcode;

  assign simd_opcode = ({4{simd_three_diff}} & 4'h1)
                     | ({4{simd_two_misc}}   & 4'h2)
                     | ({4{simd_across}}     & 4'h3)
                     | ({4{simd_copy}}       & 4'h4)
                     | ({4{simd_table}}      & 4'h5)
                     | ({4{simd_permute}}    & 4'h6)
                     | ({4{simd_extract}}    & 4'h7)
                     | ({4{simd_modimm}}     & 4'h8)
                     | ({4{simd_shift}}      & 4'h9)
                     | ({4{simd_element}}    & 4'hA);

  // element size of SIMD groups
  logic [2:0] copy_size;
  logic [2:0] shift_size;
  logic [2:0] modimm_size;
  logic [3:0] cmode;

  assign copy_size = instr[16] ? 3'd0
                   : instr[17] ? 3'd1
                   : instr[18] ? 3'd2
                   : instr[19] ? 3'd3
                   : 3'd4;

  assign shift_size = instr[22] ? 3'd3
                    : instr[21] ? 3'd2
                    : instr[20] ? 3'd1
                    : 3'd0;

  assign cmode       = instr[15:12];
  assign modimm_size = ~cmode[3]                 ? 3'd2
                     : ~cmode[2]                 ? 3'd1
                     : ~cmode[1]                 ? 3'd2
                     : instr[29]                 ? 3'd3
                     : cmode[0]                  ? 3'd2
                     : 3'd0;

  logic [2:0] simd_size;

  assign simd_size = simd_copy                    ? copy_size
                   : simd_shift                   ? shift_size
                   : simd_modimm                  ? modimm_size
                   : (simd_table | simd_extract)  ? 3'd0
                   : {1'b0, instr[23:22]};

  logic [2:0] fp_size;

  always_comb begin
    case (instr[23:22])
      2'b00:   fp_size = 3'd2;
      2'b01:   fp_size = 3'd3;
      2'b10:   fp_size = 3'd4;
      default: fp_size = 3'd1;
    endcase
  end

  // general-register operands of SIMD copies
  logic copy_from_general;
  logic copy_to_general;

  // The scalar copy group holds only DUP (element), so its other imm4
  // values stay in the SIMD file and name no general register.
  assign copy_from_general = simd_copy & simd_vector & ~instr[29] & ((instr[14:11] == 4'b0001) | (instr[14:11] == 4'b0011));
  assign copy_to_general   = simd_copy & simd_vector & ~instr[29] & ((instr[14:11] == 4'b0101) | (instr[14:11] == 4'b0111));

  // ==========================================================================
  // Group summary
  // ==========================================================================

  logic alu_immediate;
  logic alu_register;
  logic multiply_divide;
  logic branch_any;
  logic memory_any;
  logic fp_any;

  assign alu_immediate   = pcrel_group | addsub_imm_group | logical_imm_group | movewide_group | bitfield_group | extract_group;
  assign alu_register    = logical_shift_group | addsub_shift_group | addsub_ext_group | carry_group | ccmp_group
                         | csel_group | (source2_group & ~divide_op) | source1_group;
  assign multiply_divide = source3_group | (source2_group & divide_op);
  assign branch_any      = branch_imm_group | compare_branch_group | test_branch_group | cond_branch_group | branch_reg_group;
  assign memory_any      = structure_group | exclusive_group | literal_group | pair_group | single_group;
  assign fp_any          = fp_convert | fp_arithmetic;

  logic group_bad;
  logic matched;

  assign group_bad = (logical_imm_group & logical_imm_bad)
                   | (movewide_group & movewide_bad)
                   | (bitfield_group & bitfield_bad)
                   | (extract_group & extract_bad)
                   | (logical_shift_group & logical_shift_bad)
                   | (addsub_shift_group & addsub_shift_bad)
                   | (addsub_ext_group & addsub_ext_bad)
                   | (carry_group & carry_bad)
                   | (ccmp_group & ccmp_bad)
                   | (csel_group & csel_bad)
                   | (source2_group & source2_bad)
                   | (source1_group & source1_bad)
                   | (source3_group & source3_bad)
                   | (cond_branch_group & cond_branch_bad)
                   | (exception_group & exception_bad)
                   | (system_group & system_bad)
                   | (branch_reg_group & branch_reg_bad)
                   | (simd_multiple_group & multiple_bad)
                   | (simd_single_group & single_lane_bad)
                   | (exclusive_group & exclusive_bad)
                   | (literal_group & literal_bad)
                   | (pair_group & pair_bad)
                   | (single_group & single_bad)
                   | (fp_any & fp_bad);

  assign matched = alu_immediate | alu_register | multiply_divide | branch_any | exception_group | system_group
                 | memory_any | fp_any | simd_group;

  assign undefined = ~matched | group_bad;

  // ==========================================================================
  // Class
  // ==========================================================================

  logic       memory_load;
  logic [3:0] group_class;

  assign memory_load = (single_group & single_load) | literal_group | ((pair_group | exclusive_group | structure_group) & memory_load_bit);

  assign group_class = ({4{alu_immediate | alu_register}}          & CLASS_ALU)
                     | ({4{multiply_divide}}                       & CLASS_MULDIV)
                     | ({4{branch_any}}                            & CLASS_BRANCH)
                     | ({4{memory_any & ~simd & memory_load
                           & ~prefetch_hint}}                      & CLASS_LOAD)
                     | ({4{memory_any & ~simd & ~memory_load}}     & CLASS_STORE)
                     | ({4{exception_group | system_group
                           | prefetch_hint}}                       & CLASS_SYSTEM)
                     | ({4{fp_any}}                                & CLASS_FP)
                     | ({4{simd_group}}                            & CLASS_SIMD)
                     | ({4{memory_any & simd & memory_load}}       & CLASS_FPLOAD)
                     | ({4{memory_any & simd & ~memory_load}}      & CLASS_FPSTORE);

  assign uop_class = undefined ? CLASS_UNDEF : group_class;

  // ==========================================================================
  // Opcode
  // ==========================================================================

  // ALU
  logic [5:0] alu_opcode;
  logic [5:0] logical_imm_opcode;
  logic [5:0] logical_shift_opcode;
  logic [5:0] source1_opcode;

  assign logical_imm_opcode   = (opc == 2'b11) ? 6'h08 : {4'h2, opc};
  assign logical_shift_opcode = 6'h10 | {3'b000, (opc == 2'b11) ? 2'b00 : opc, instr[21]};
  assign source1_opcode       = ((instr[12:10] == 3'b010) & ~sf) ? 6'h27 : (6'h24 + {3'b000, instr[12:10]});

  assign alu_opcode = ({6{pcrel_group}}         & 6'h32)
                    | ({6{addsub_imm_group}}    & {5'b00000, instr[30]})
                    | ({6{logical_imm_group}}   & logical_imm_opcode)
                    | ({6{movewide_group}}      & {5'b11000, opc[0]})
                    | ({6{bitfield_group}}      & (6'h2C + {4'h0, opc}))
                    | ({6{extract_group}}       & 6'h2F)
                    | ({6{logical_shift_group}} & logical_shift_opcode)
                    | ({6{addsub_shift_group}}  & {5'b00001, instr[30]})
                    | ({6{addsub_ext_group}}    & {5'b00010, instr[30]})
                    | ({6{carry_group}}         & {5'b00011, instr[30]})
                    | ({6{ccmp_group}}          & {4'b0110, instr[11], instr[30]})
                    | ({6{csel_group}}          & {4'b0111, instr[30], instr[10]})
                    | ({6{source2_group}}       & {4'b1000, instr[11:10]})
                    | ({6{source1_group}}       & source1_opcode);

  // MULDIV
  logic [5:0] multiply_opcode;

  always_comb begin
    case (multiply_select)
      4'b0001: multiply_opcode = 6'h01;
      4'b0010: multiply_opcode = 6'h02;
      4'b0011: multiply_opcode = 6'h03;
      4'b1010: multiply_opcode = 6'h04;
      4'b1011: multiply_opcode = 6'h05;
      4'b0100: multiply_opcode = 6'h06;
      4'b1100: multiply_opcode = 6'h07;
      default: multiply_opcode = 6'h00;
    endcase
  end

  logic [5:0] muldiv_opcode;

  assign muldiv_opcode = source3_group ? multiply_opcode : {5'b00100, instr[10]};

  // BRANCH
  logic [5:0] branch_opcode;
  logic [5:0] branch_reg_opcode;

  assign branch_reg_opcode = (branch_reg_op == 4'b0100) ? 6'h0A
                           : (branch_reg_op == 4'b0101) ? 6'h0B
                           : (6'h07 + {4'h0, branch_reg_op[1:0]});

  assign branch_opcode = ({6{branch_imm_group}}     & {5'b00000, instr[31]})
                       | ({6{cond_branch_group}}    & 6'h02)
                       | ({6{compare_branch_group}} & (6'h03 + {5'b00000, instr[24]}))
                       | ({6{test_branch_group}}    & (6'h05 + {5'b00000, instr[24]}))
                       | ({6{branch_reg_group}}     & branch_reg_opcode);

  // SYSTEM
  logic [5:0] system_opcode;

  assign system_opcode = ({6{system_clrex}}  & 6'h01)
                       | ({6{system_dsb}}    & 6'h02)
                       | ({6{system_dmb}}    & 6'h03)
                       | ({6{system_isb}}    & 6'h04)
                       | ({6{system_pstate}} & 6'h05)
                       | ({6{system_sys}}    & 6'h06)
                       | ({6{system_sysl}}   & 6'h07)
                       | ({6{system_msr}}    & 6'h08)
                       | ({6{system_mrs}}    & 6'h09);

  logic [5:0] exception_opcode;

  assign exception_opcode = ({6{exception_svc}}  & 6'h10)
                          | ({6{exception_hvc}}  & 6'h11)
                          | ({6{exception_smc}}  & 6'h12)
                          | ({6{exception_brk}}  & 6'h13)
                          | ({6{exception_hlt}}  & 6'h14)
                          | ({6{exception_dcps}} & (6'h14 + {4'h0, instr[1:0]}));

  // memory: addressing mode and kind
  logic [5:0] memory_opcode;

  assign memory_opcode = ({6{single_group}}    & {1'b0, register_group, single_kind})
                       | ({6{literal_group}}   & {2'b10, literal_kind})
                       | ({6{pair_group}}      & {5'b00000, pair_signed})
                       | ({6{exclusive_group}} & {2'b00, exclusive_kind})
                       | ({6{structure_group}} & {5'b11000, simd_single_group});

  // FP
  logic [5:0] fp_opcode;

  assign fp_opcode = ({6{fp_integer_group}}   & 6'h01)
                   | ({6{fp_source1_group}}   & 6'h02)
                   | ({6{fp_compare_group}}   & 6'h03)
                   | ({6{fp_immediate_group}} & 6'h04)
                   | ({6{fp_ccmp_group}}      & 6'h05)
                   | ({6{fp_source2_group}}   & 6'h06)
                   | ({6{fp_select_group}}    & 6'h07)
                   | ({6{fp_source3_group}}   & 6'h08);

  logic [5:0] group_opcode;

  assign group_opcode = ({6{alu_immediate | alu_register}}    & alu_opcode)
                      | ({6{multiply_divide}}                 & muldiv_opcode)
                      | ({6{branch_any}}                      & branch_opcode)
                      | ({6{system_group}}                    & system_opcode)
                      | ({6{exception_group}}                 & exception_opcode)
                      | ({6{memory_any & ~prefetch_hint}}     & memory_opcode)
                      | ({6{fp_any}}                          & fp_opcode)
                      | ({6{simd_group}}                      & {1'b0, simd_scalar, simd_opcode});

  assign opcode = undefined ? 6'h00 : group_opcode;

  // ==========================================================================
  // Register fields
  // ==========================================================================

  logic [5:0] general_d;
  logic [5:0] general_n;
  logic [5:0] general_m;
  logic [5:0] general_a;
  logic [5:0] vector_d;
  logic [5:0] vector_n;
  logic [5:0] vector_m;
  logic [5:0] vector_a;
  logic [5:0] memory_t;
  logic [5:0] memory_t2;

  assign general_d = {1'b0, field_d};
  assign general_n = {1'b0, field_n};
  assign general_m = {1'b0, field_m};
  assign general_a = {1'b0, field_a};
  assign vector_d  = {1'b1, field_d};
  assign vector_n  = {1'b1, field_n};
  assign vector_m  = {1'b1, field_m};
  assign vector_a  = {1'b1, field_a};
  assign memory_t  = {simd, field_d};
  assign memory_t2 = {simd, field_a};

  // rd
  logic rd_general;
  logic rd_link;
  logic rd_vector;

  assign rd_general = ((alu_immediate | alu_register) & ~ccmp_group) | multiply_divide | system_mrs | system_sysl
                    | (fp_convert & ~fp_from_general) | copy_to_general;
  assign rd_link    = (branch_imm_group & instr[31]) | (branch_reg_group & (branch_reg_op == 4'b0001));
  assign rd_vector  = (fp_any & ~fp_convert & ~fp_compare_group & ~fp_ccmp_group) | (fp_convert & fp_from_general)
                    | (simd_group & ~copy_to_general);

  logic [5:0] group_rd;

  assign group_rd = rd_general                      ? general_d
                  : rd_link                         ? 6'd30
                  : rd_vector                       ? vector_d
                  : (memory_any & ~prefetch_hint)   ? memory_t
                  : UNUSED;

  // rn
  logic rn_general;
  logic rn_vector;
  logic rn_from_t;

  assign rn_general = addsub_imm_group | logical_imm_group | bitfield_group | extract_group | alu_register
                    | multiply_divide | branch_reg_group
                    | (memory_any & ~literal_group & ~prefetch_hint) | (fp_convert & fp_from_general) | copy_from_general;
  assign rn_from_t  = compare_branch_group | test_branch_group | system_msr | system_sys;
  assign rn_vector  = (fp_any & ~fp_immediate_group & ~(fp_convert & fp_from_general))
                    | (simd_group & ~simd_modimm & ~copy_from_general);

  logic [5:0] group_rn;

  assign group_rn = rn_general ? general_n
                  : rn_from_t  ? general_d
                  : rn_vector  ? vector_n
                  : UNUSED;

  // rm
  logic rm_general;
  logic rm_status;
  logic rm_vector;
  logic fp_compare_zero;

  assign fp_compare_zero = fp_compare_group & instr[3];

  assign rm_general = logical_shift_group | addsub_shift_group | addsub_ext_group | carry_group
                    | (ccmp_group & ~instr[11]) | csel_group | source2_group | extract_group | multiply_divide
                    | (register_group & ~prefetch_hint) | (structure_group & structure_post & (field_m != 5'b11111));
  assign rm_status  = exclusive_group & ~memory_load_bit & ~exclusive_o2;
  assign rm_vector  = fp_source2_group | fp_ccmp_group | fp_select_group | fp_source3_group
                    | (fp_compare_group & ~fp_compare_zero)
                    | simd_three_same | simd_three_diff | simd_table | simd_permute | simd_extract | simd_element;

  logic [5:0] group_rm;

  assign group_rm = (rm_general | rm_status) ? general_m
                  : rm_vector                ? vector_m
                  : UNUSED;

  // ra
  logic ra_accumulate;
  logic ra_destination;
  logic ra_pair;
  logic multiply_high;

  assign multiply_high  = (multiply_select == 4'b0100) | (multiply_select == 4'b1100);
  assign ra_accumulate  = source3_group & ~multiply_high;
  assign ra_destination = (bitfield_group & (opc == 2'b01)) | (movewide_group & (opc == 2'b11));
  assign ra_pair        = pair_group | (exclusive_group & exclusive_pair);

  logic [5:0] group_ra;

  assign group_ra = ra_accumulate    ? general_a
                  : ra_destination   ? general_d
                  : ra_pair          ? memory_t2
                  : fp_source3_group ? vector_a
                  : UNUSED;

  assign rd = undefined ? UNUSED : group_rd;
  assign rn = undefined ? UNUSED : group_rn;
  assign rm = undefined ? UNUSED : group_rm;
  assign ra = undefined ? UNUSED : group_ra;

  // ==========================================================================
  // Condition, size and flags
  // ==========================================================================

  logic cond_field;

  assign cond_field = ccmp_group | csel_group | fp_ccmp_group | fp_select_group;

  assign cond = undefined         ? 4'h0
              : cond_field        ? instr[15:12]
              : cond_branch_group ? instr[3:0]
              : 4'h0;

  logic [2:0] integer_size;
  logic [2:0] memory_size_field;
  logic [2:0] exclusive_size;

  assign integer_size   = {2'b01, sf};
  assign exclusive_size = exclusive_pair ? {2'b01, instr[30]} : {1'b0, memory_size};

  assign memory_size_field = ({3{single_group}}        & single_size)
                           | ({3{literal_group}}       & literal_size)
                           | ({3{pair_group}}          & pair_size)
                           | ({3{exclusive_group}}     & exclusive_size)
                           | ({3{simd_multiple_group}} & {1'b0, lane_size})
                           | ({3{simd_single_group}}   & single_lane_size);

  logic integer_sized;

  assign integer_sized = addsub_imm_group | logical_imm_group | movewide_group | bitfield_group | extract_group
                       | alu_register | multiply_divide | compare_branch_group;

  assign size = undefined                                            ? 3'd0
              : integer_sized                                        ? integer_size
              : test_branch_group                                    ? {2'b01, instr[31]}
              : (pcrel_group | branch_imm_group | cond_branch_group
                 | branch_reg_group)                                 ? 3'd3
              : prefetch_hint                                        ? 3'd0
              : memory_any                                           ? memory_size_field
              : fp_any                                               ? fp_size
              : simd_group                                           ? simd_size
              : 3'd0;

  logic sets_flags;

  assign sets_flags = ((addsub_imm_group | addsub_shift_group | addsub_ext_group | carry_group) & flag_bit)
                    | ((logical_imm_group | logical_shift_group) & (opc == 2'b11))
                    | ccmp_group | fp_compare_group | fp_ccmp_group;

  logic single_writeback;

  assign single_writeback = signed9_group & instr[10];

  assign flag_s = ~undefined & sets_flags;
  assign flag_p = ~undefined & pair_group;
  assign flag_w = ~undefined & ((pair_group & instr[23]) | single_writeback | (structure_group & structure_post));

  assign post_index = (pair_group & (instr[24:23] == 2'b01)) | (signed9_group & (instr[11:10] == 2'b01));

  // ==========================================================================
  // Immediate selects
  // ==========================================================================

  logic raw_group;

  assign raw_group = structure_group | fp_any | simd_group;

  assign imm_raw      = undefined | raw_group;
  assign imm_addsub   = ~undefined & addsub_imm_group;
  assign imm_logical  = ~undefined & logical_imm_group;
  assign imm_shift    = ~undefined & (logical_shift_group | addsub_shift_group | addsub_ext_group);
  assign imm_ccmp     = ~undefined & ccmp_group;
  assign imm_bitfield = ~undefined & bitfield_group;
  assign imm_extract  = ~undefined & extract_group;
  assign imm_movw     = ~undefined & movewide_group & ~opc[0];
  assign imm_movk     = ~undefined & movewide_group & opc[0];
  assign imm_adr      = ~undefined & pcrel_group & ~instr[31];
  assign imm_adrp     = ~undefined & pcrel_group & instr[31];
  assign imm_branch26 = ~undefined & branch_imm_group;
  assign imm_branch19 = ~undefined & (cond_branch_group | compare_branch_group);
  assign imm_branch14 = ~undefined & test_branch_group;
  assign imm_literal  = ~undefined & literal_group;
  assign imm_unsigned = ~undefined & unsigned_group;
  assign imm_signed9  = ~undefined & signed9_group;
  assign imm_pair     = ~undefined & pair_group;
  assign imm_register = ~undefined & register_group;
  assign imm_system   = ~undefined & (system_group | exception_group);

endmodule
