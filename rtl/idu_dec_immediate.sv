// ============================================================================
// idu_dec_immediate.sv
// Immediates, addresses and targets for D2
// ============================================================================

module idu_dec_immediate (
  input  logic [31:0] instr,
  input  logic [18:0] next_fields,
  input  logic [47:0] pc,
  input  logic [33:0] pcrel_offset,
  input  logic [2:0]  size,
  input  logic        flag_w,
  input  logic        post_index,
  input  logic        fuse_compare,
  input  logic        fuse_add,

  input  logic        imm_addsub,
  input  logic        imm_logical,
  input  logic        imm_shift,
  input  logic        imm_ccmp,
  input  logic        imm_bitfield,
  input  logic        imm_extract,
  input  logic        imm_movw,
  input  logic        imm_movk,
  input  logic        imm_adr,
  input  logic        imm_adrp,
  input  logic        imm_branch26,
  input  logic        imm_branch19,
  input  logic        imm_branch14,
  input  logic        imm_literal,
  input  logic        imm_unsigned,
  input  logic        imm_signed9,
  input  logic        imm_pair,
  input  logic        imm_register,
  input  logic        imm_raw,
  input  logic        imm_system,

  output logic [63:0] plain_imm,
  output logic [63:0] fused_imm,
  output logic [31:0] access_offset,
  output logic [31:0] second_offset,
  output logic [31:0] increment
);

  // ==========================================================================
  // PC-relative values
  // ==========================================================================

  logic [20:0] adr_offset;
  logic [47:0] pcrel_base;
  logic [63:0] pcrel_value;

  assign adr_offset = {instr[23:5], instr[30:29]};

  assign pcrel_base  = imm_adrp ? {pc[47:12], 12'h000} : pc;
  assign pcrel_value = {16'h0000, pcrel_base} + {{30{pcrel_offset[33]}}, pcrel_offset};

  logic        branch_target;
  logic [15:0] branch_aux;

  assign branch_target = imm_branch26 | imm_branch19 | imm_branch14;
  assign branch_aux    = {10'h000, instr[31], instr[23:19]};

  // ==========================================================================
  // Data processing values
  // ==========================================================================

  logic [63:0] logical_mask;

  idu_dec_bitmask u_bitmask (
    .sf     (instr[31]),
    .wide_n (instr[22]),
    .immr   (instr[21:16]),
    .imms   (instr[15:10]),
    .mask   (logical_mask)
  );

  logic [23:0] addsub_value;

  assign addsub_value = instr[22] ? {instr[21:10], 12'h000} : {12'h000, instr[21:10]};

  // MOVN inverts the shifted value, within 32 bits for a W destination
  logic [63:0] wide_shifted;
  logic [63:0] wide_inverted;
  logic [63:0] wide_value;

  assign wide_shifted  = {48'h0, instr[20:5]} << {instr[22:21], 4'h0};
  assign wide_inverted = ~wide_shifted & {{32{instr[31]}}, 32'hFFFF_FFFF};
  assign wide_value    = instr[30] ? wide_shifted : wide_inverted;

  // ==========================================================================
  // Memory offsets
  // ==========================================================================

  logic [31:0] unsigned_offset;
  logic [31:0] signed9_offset;
  logic [31:0] pair_offset;
  logic [31:0] indexed_offset;

  assign unsigned_offset = {20'h00000, instr[21:10]} << size;
  assign signed9_offset  = {{23{instr[20]}}, instr[20:12]};
  assign pair_offset     = {{25{instr[21]}}, instr[21:15]} << size;

  assign indexed_offset = ({32{imm_signed9}}  & signed9_offset)
                        | ({32{imm_pair}}     & pair_offset)
                        | ({32{imm_unsigned}} & unsigned_offset);

  assign increment     = indexed_offset;
  assign access_offset = post_index ? 32'h0000_0000 : indexed_offset;
  // only pairs use the second offset, which stays within 13 signed bits
  logic [12:0] second_sum;

  assign second_sum    = access_offset[12:0] + (13'd1 << size);
  assign second_offset = {{19{second_sum[12]}}, second_sum};

  logic [31:0] stored_increment;

  assign stored_increment = flag_w ? increment : 32'h0000_0000;

  // ==========================================================================
  // Plain immediate
  // ==========================================================================

  assign plain_imm = ({64{imm_addsub}}                                 & {40'h0, addsub_value})
                   | ({64{imm_logical}}                                & logical_mask)
                   | ({64{imm_shift}}                                  & {8'h00, instr[23:22], instr[15:10], 48'h0})
                   | ({64{imm_ccmp}}                                   & {12'h000, instr[3:0], 43'h0, instr[11] ? instr[20:16] : 5'h00})
                   | ({64{imm_bitfield}}                               & {4'h0, instr[21:10], 48'h0})
                   | ({64{imm_extract}}                                & {10'h000, instr[15:10], 48'h0})
                   | ({64{imm_movw}}                                   & wide_value)
                   | ({64{imm_movk}}                                   & {46'h0, instr[22:5]})
                   | ({64{imm_adr | imm_adrp | imm_literal}}           & pcrel_value)
                   | ({64{branch_target}}                              & {16'h0000, pcrel_value[47:0]})
                   | ({64{imm_branch14}}                               & {branch_aux, 48'h0})
                   | ({64{imm_unsigned | imm_signed9 | imm_pair}}      & {stored_increment, access_offset})
                   | ({64{imm_register}}                               & {60'h0, instr[15:12]})
                   | ({64{imm_raw}}                                    & {32'h0000_0000, instr})
                   | ({64{imm_system}}                                 & {48'h0, instr[20:5]});

  // ==========================================================================
  // Fused immediate
  // ==========================================================================

  // One three-input sum serves both kinds: the B.cond target (PC + 4 plus
  // its offset) or the ADRP page plus the ADD or LDR offset.
  logic [11:0] next_imm12;
  logic        next_shift;
  logic [63:0] address_addend;
  logic [63:0] fused_base;
  logic [63:0] fused_second;
  logic [63:0] fused_third;
  logic [63:0] fused_sum;

  assign next_imm12 = next_fields[16:5];
  assign next_shift = next_fields[17];

  assign address_addend = fuse_add ? (next_shift ? {40'h0, next_imm12, 12'h000} : {52'h0, next_imm12})
                        : {49'h0, next_imm12, 3'b000};

  assign fused_base   = fuse_compare ? {16'h0000, pc} : {16'h0000, pc[47:12], 12'h000};
  assign fused_second = fuse_compare ? 64'd4 : {{31{adr_offset[20]}}, adr_offset, 12'h000};
  assign fused_third  = fuse_compare ? {{43{next_fields[18]}}, next_fields, 2'b00} : address_addend;
  assign fused_sum    = fused_base + fused_second + fused_third;

  logic [15:0] compare_aux;

  assign compare_aux = instr[28] ? {3'b000, instr[22:10]} : {8'h00, instr[23:22], instr[15:10]};

  assign fused_imm = fuse_compare ? {compare_aux, fused_sum[47:0]} : fused_sum;

endmodule
