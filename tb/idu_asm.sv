// ============================================================================
// idu_asm.sv
// A64 instruction encoders for the testbench
// ============================================================================

package idu_asm_pkg;

  typedef logic [31:0] word_t;

  localparam int XZR = 31;
  localparam int SP  = 31;

  // condition codes
  localparam logic [3:0] EQ = 4'h0;
  localparam logic [3:0] NE = 4'h1;
  localparam logic [3:0] HS = 4'h2;
  localparam logic [3:0] LO = 4'h3;
  localparam logic [3:0] MI = 4'h4;
  localparam logic [3:0] GE = 4'ha;
  localparam logic [3:0] LT = 4'hb;
  localparam logic [3:0] GT = 4'hc;
  localparam logic [3:0] LE = 4'hd;
  localparam logic [3:0] AL = 4'he;
  localparam logic [3:0] NV = 4'hf;

  function automatic word_t rd_rn(input int rd, input int rn);
    return word_t'((rn & 31) << 5) | word_t'(rd & 31);
  endfunction

  // ==========================================================================
  // Data processing, immediate
  // ==========================================================================

  // op: 0 add, 1 sub
  function automatic word_t addsub_imm(input bit sf, input bit op, input bit s, input bit sh,
                                       input int imm12, input int rn, input int rd);
    return {sf, op, s, 6'b100010, sh, 12'(imm12), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t add_imm(input int rd, input int rn, input int imm12);
    return addsub_imm(1'b1, 1'b0, 1'b0, 1'b0, imm12, rn, rd);
  endfunction

  function automatic word_t sub_imm(input int rd, input int rn, input int imm12);
    return addsub_imm(1'b1, 1'b1, 1'b0, 1'b0, imm12, rn, rd);
  endfunction

  function automatic word_t cmp_imm(input bit sf, input int rn, input int imm12);
    return addsub_imm(sf, 1'b1, 1'b1, 1'b0, imm12, rn, XZR);
  endfunction

  function automatic word_t cmn_imm(input bit sf, input int rn, input int imm12);
    return addsub_imm(sf, 1'b0, 1'b1, 1'b0, imm12, rn, XZR);
  endfunction

  // opc: 00 AND, 01 ORR, 10 EOR, 11 ANDS
  function automatic word_t logic_imm(input bit sf, input logic [1:0] opc, input bit n,
                                      input int immr, input int imms, input int rn, input int rd);
    return {sf, opc, 6'b100100, n, 6'(immr), 6'(imms), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t tst_imm(input bit sf, input int rn, input bit n, input int immr,
                                    input int imms);
    return logic_imm(sf, 2'b11, n, immr, imms, rn, XZR);
  endfunction

  // opc: 00 MOVN, 10 MOVZ, 11 MOVK
  function automatic word_t move_wide(input bit sf, input logic [1:0] opc, input int hw,
                                      input int imm16, input int rd);
    return {sf, opc, 6'b100101, 2'(hw), 16'(imm16), 5'(rd)};
  endfunction

  function automatic word_t adr(input int rd, input int imm21);
    logic [20:0] imm;
    imm = 21'(imm21);
    return {1'b0, imm[1:0], 5'b10000, imm[20:2], 5'(rd)};
  endfunction

  function automatic word_t adrp(input int rd, input int pages);
    logic [20:0] imm;
    imm = 21'(pages);
    return {1'b1, imm[1:0], 5'b10000, imm[20:2], 5'(rd)};
  endfunction

  // opc: 00 SBFM, 01 BFM, 10 UBFM
  function automatic word_t bitfield(input bit sf, input logic [1:0] opc, input int immr,
                                     input int imms, input int rn, input int rd);
    return {sf, opc, 6'b100110, sf, 6'(immr), 6'(imms), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t extr(input bit sf, input int rm, input int imms, input int rn,
                                 input int rd);
    return {sf, 2'b00, 6'b100111, sf, 1'b0, 5'(rm), 6'(imms), 5'(rn), 5'(rd)};
  endfunction

  // ==========================================================================
  // Branches and system
  // ==========================================================================

  function automatic word_t b_cond(input logic [3:0] cond, input int imm19);
    return {8'b01010100, 19'(imm19), 1'b0, cond};
  endfunction

  function automatic word_t b_imm(input bit link, input int imm26);
    return {link, 5'b00101, 26'(imm26)};
  endfunction

  function automatic word_t cbz(input bit sf, input bit nz, input int rt, input int imm19);
    return {sf, 6'b011010, nz, 19'(imm19), 5'(rt)};
  endfunction

  function automatic word_t tbz(input bit nz, input int bitpos, input int rt, input int imm14);
    logic [5:0] b;
    b = 6'(bitpos);
    return {b[5], 6'b011011, nz, b[4:0], 14'(imm14), 5'(rt)};
  endfunction

  // opc: 0 BR, 1 BLR, 2 RET
  function automatic word_t branch_reg(input int opc, input int rn);
    return {7'b1101011, 4'(opc), 5'b11111, 6'b000000, 5'(rn), 5'b00000};
  endfunction

  function automatic word_t nop();
    return 32'hd503201f;
  endfunction

  function automatic word_t hint(input int imm7);
    return 32'hd503201f | word_t'((imm7 & 8'h7f) << 5);
  endfunction

  // kind: 4 DSB, 5 DMB, 6 ISB
  function automatic word_t barrier(input int kind, input int crm);
    return {20'hd5033, 4'(crm), 3'(kind), 5'b11111};
  endfunction

  function automatic word_t svc(input int imm16);
    return {11'b11010100000, 16'(imm16), 5'b00001};
  endfunction

  function automatic word_t brk(input int imm16);
    return {11'b11010100001, 16'(imm16), 5'b00000};
  endfunction

  function automatic word_t mrs(input int rt, input int sysreg15);
    return {12'hd53, 15'(sysreg15), 5'(rt)};
  endfunction

  function automatic word_t msr(input int rt, input int sysreg15);
    return {12'hd51, 15'(sysreg15), 5'(rt)};
  endfunction

  // ==========================================================================
  // Data processing, register
  // ==========================================================================

  // opc: 00 AND, 01 ORR, 10 EOR, 11 ANDS
  function automatic word_t logic_reg(input bit sf, input logic [1:0] opc, input int shift,
                                      input bit n, input int rm, input int imm6, input int rn,
                                      input int rd);
    return {sf, opc, 5'b01010, 2'(shift), n, 5'(rm), 6'(imm6), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t tst_reg(input bit sf, input int rn, input int rm, input int shift,
                                    input int imm6);
    return logic_reg(sf, 2'b11, shift, 1'b0, rm, imm6, rn, XZR);
  endfunction

  function automatic word_t addsub_reg(input bit sf, input bit op, input bit s, input int shift,
                                       input int rm, input int imm6, input int rn, input int rd);
    return {sf, op, s, 5'b01011, 2'(shift), 1'b0, 5'(rm), 6'(imm6), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t cmp_reg(input bit sf, input int rn, input int rm, input int shift,
                                    input int imm6);
    return addsub_reg(sf, 1'b1, 1'b1, shift, rm, imm6, rn, XZR);
  endfunction

  function automatic word_t cmn_reg(input bit sf, input int rn, input int rm, input int shift,
                                    input int imm6);
    return addsub_reg(sf, 1'b0, 1'b1, shift, rm, imm6, rn, XZR);
  endfunction

  function automatic word_t addsub_ext(input bit sf, input bit op, input bit s, input int rm,
                                       input int option, input int imm3, input int rn,
                                       input int rd);
    return {sf, op, s, 5'b01011, 3'b001, 5'(rm), 3'(option), 3'(imm3), 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t adc(input bit sf, input bit op, input bit s, input int rm,
                                input int rn, input int rd);
    return {sf, op, s, 8'b11010000, 5'(rm), 6'b000000, 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t csel(input bit sf, input bit op, input bit o2, input int rm,
                                 input logic [3:0] cond, input int rn, input int rd);
    return {sf, op, 1'b0, 8'b11010100, 5'(rm), cond, 1'b0, o2, 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t ccmp_imm(input bit sf, input bit op, input int imm5,
                                     input logic [3:0] cond, input int rn, input int nzcv);
    return {sf, op, 1'b1, 8'b11010010, 5'(imm5), cond, 2'b10, 5'(rn), 1'b0, 4'(nzcv)};
  endfunction

  // opcode: 2 UDIV, 3 SDIV, 8 LSLV, 9 LSRV, 10 ASRV, 11 RORV
  function automatic word_t dp2(input bit sf, input int opcode, input int rm, input int rn,
                                input int rd);
    return {sf, 1'b0, 1'b0, 8'b11010110, 5'(rm), 6'(opcode), 5'(rn), 5'(rd)};
  endfunction

  // opcode: 0 RBIT, 1 REV16, 2 REV32 or REV, 3 REV, 4 CLZ, 5 CLS
  function automatic word_t dp1(input bit sf, input int opcode, input int rn, input int rd);
    return {sf, 1'b1, 1'b0, 8'b11010110, 5'b00000, 6'(opcode), 5'(rn), 5'(rd)};
  endfunction

  // op31 and o0: 000 0 MADD, 000 1 MSUB, 001 0 SMADDL, 010 0 SMULH, 101 0 UMADDL, 110 0 UMULH
  function automatic word_t dp3(input bit sf, input int op31, input bit o0, input int rm,
                                input int ra, input int rn, input int rd);
    return {sf, 2'b00, 5'b11011, 3'(op31), 5'(rm), o0, 5'(ra), 5'(rn), 5'(rd)};
  endfunction

  // ==========================================================================
  // Loads and stores
  // ==========================================================================

  // unsigned offset: size, V, opc (00 store, 01 load, 10 and 11 signed loads)
  function automatic word_t ldst_uimm(input int size, input bit v, input int opc, input int imm12,
                                      input int rn, input int rt);
    return {2'(size), 3'b111, v, 2'b01, 2'(opc), 12'(imm12), 5'(rn), 5'(rt)};
  endfunction

  function automatic word_t ldr_x(input int rt, input int rn, input int imm12);
    return ldst_uimm(3, 1'b0, 1, imm12, rn, rt);
  endfunction

  function automatic word_t ldr_w(input int rt, input int rn, input int imm12);
    return ldst_uimm(2, 1'b0, 1, imm12, rn, rt);
  endfunction

  function automatic word_t str_x(input int rt, input int rn, input int imm12);
    return ldst_uimm(3, 1'b0, 0, imm12, rn, rt);
  endfunction

  // unscaled, post-index, unprivileged and pre-index forms: idx 00, 01, 10, 11
  function automatic word_t ldst_imm9(input int size, input bit v, input int opc, input int idx,
                                      input int imm9, input int rn, input int rt);
    return {2'(size), 3'b111, v, 2'b00, 2'(opc), 1'b0, 9'(imm9), 2'(idx), 5'(rn), 5'(rt)};
  endfunction

  function automatic word_t ldr_x_pre(input int rt, input int rn, input int imm9);
    return ldst_imm9(3, 1'b0, 1, 3, imm9, rn, rt);
  endfunction

  function automatic word_t ldr_x_post(input int rt, input int rn, input int imm9);
    return ldst_imm9(3, 1'b0, 1, 1, imm9, rn, rt);
  endfunction

  function automatic word_t str_x_pre(input int rt, input int rn, input int imm9);
    return ldst_imm9(3, 1'b0, 0, 3, imm9, rn, rt);
  endfunction

  function automatic word_t str_x_post(input int rt, input int rn, input int imm9);
    return ldst_imm9(3, 1'b0, 0, 1, imm9, rn, rt);
  endfunction

  // register offset: option 010 UXTW, 011 LSL, 110 SXTW, 111 SXTX
  function automatic word_t ldst_reg(input int size, input bit v, input int opc, input int rm,
                                     input int option, input bit s, input int rn, input int rt);
    return {2'(size), 3'b111, v, 2'b00, 2'(opc), 1'b1, 5'(rm), 3'(option), s, 2'b10, 5'(rn),
            5'(rt)};
  endfunction

  // literal: opc 00 W or S, 01 X or D, 10 LDRSW or Q, 11 PRFM
  function automatic word_t ldr_literal(input int opc, input bit v, input int imm19, input int rt);
    return {2'(opc), 3'b011, v, 2'b00, 19'(imm19), 5'(rt)};
  endfunction

  // prefetches: prfop is the Rt field, its type in bits 4:3 (11 is unallocated)
  function automatic word_t prfm_imm(input int prfop, input int rn, input int imm12);
    return ldst_uimm(3, 1'b0, 2, imm12, rn, prfop);
  endfunction

  function automatic word_t prfum(input int prfop, input int rn, input int imm9);
    return ldst_imm9(3, 1'b0, 2, 0, imm9, rn, prfop);
  endfunction

  function automatic word_t prfm_literal(input int prfop, input int imm19);
    return ldr_literal(3, 1'b0, imm19, prfop);
  endfunction

  function automatic word_t prfm_reg(input int prfop, input int rn, input int rm, input int option,
                                     input bit s);
    return ldst_reg(3, 1'b0, 2, rm, option, s, rn, prfop);
  endfunction

  // pair: opc 00 W or S, 01 LDPSW or D, 10 X or Q; idx 000 no-allocate, 001 post, 010 offset,
  // 011 pre
  function automatic word_t ldst_pair(input int opc, input bit v, input int idx, input bit l,
                                      input int imm7, input int rt2, input int rn, input int rt);
    return {2'(opc), 3'b101, v, 3'(idx), l, 7'(imm7), 5'(rt2), 5'(rn), 5'(rt)};
  endfunction

  function automatic word_t ldp_x(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 2, 1'b1, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t stp_x(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 2, 1'b0, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t ldp_x_pre(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 3, 1'b1, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t ldp_x_post(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 1, 1'b1, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t stp_x_pre(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 3, 1'b0, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t stp_x_post(input int rt, input int rt2, input int rn, input int imm7);
    return ldst_pair(2, 1'b0, 1, 1'b0, imm7, rt2, rn, rt);
  endfunction

  function automatic word_t ldpsw(input int idx, input int rt, input int rt2, input int rn,
                                  input int imm7);
    return ldst_pair(1, 1'b0, idx, 1'b1, imm7, rt2, rn, rt);
  endfunction

  // exclusive and ordered: size, o2, L, o1, o0
  function automatic word_t ldst_excl(input int size, input bit o2, input bit l, input bit o1,
                                      input bit o0, input int rs, input int rt2, input int rn,
                                      input int rt);
    return {2'(size), 6'b001000, o2, l, o1, 5'(rs), o0, 5'(rt2), 5'(rn), 5'(rt)};
  endfunction

  // ==========================================================================
  // Floating point and Advanced SIMD
  // ==========================================================================

  // ftype: 00 single, 01 double, 11 half; opcode: 0 FMUL, 1 FDIV, 2 FADD, 3 FSUB, 4 FMAX
  function automatic word_t fp_dp2(input int ftype, input int opcode, input int rm, input int rn,
                                   input int rd);
    return {8'b00011110, 2'(ftype), 1'b1, 5'(rm), 4'(opcode), 2'b10, 5'(rn), 5'(rd)};
  endfunction

  // opcode: 0 FMOV, 1 FABS, 2 FNEG, 3 FSQRT, 4 FCVT to single, 5 FCVT to double
  function automatic word_t fp_dp1(input int ftype, input int opcode, input int rn, input int rd);
    return {8'b00011110, 2'(ftype), 1'b1, 6'(opcode), 5'b10000, 5'(rn), 5'(rd)};
  endfunction

  function automatic word_t fp_cmp(input int ftype, input int rm, input int rn);
    return {8'b00011110, 2'(ftype), 1'b1, 5'(rm), 6'b001000, 5'(rn), 5'b00000};
  endfunction

  // o1 and o0: 00 FMADD, 01 FMSUB, 10 FNMADD, 11 FNMSUB
  function automatic word_t fp_dp3(input int ftype, input bit o1, input bit o0, input int rm,
                                   input int ra, input int rn, input int rd);
    return {8'b00011111, 2'(ftype), o1, 5'(rm), o0, 5'(ra), 5'(rn), 5'(rd)};
  endfunction

  // rmode and opcode: 00 010 SCVTF, 00 011 UCVTF, 11 000 FCVTZS, 00 110 FMOV to GPR,
  // 00 111 FMOV from GPR
  function automatic word_t fp_int(input bit sf, input int ftype, input int rmode,
                                   input int opcode, input int rn, input int rd);
    return {sf, 2'b00, 5'b11110, 2'(ftype), 1'b1, 2'(rmode), 3'(opcode), 6'b000000, 5'(rn),
            5'(rd)};
  endfunction

  function automatic word_t fmov_imm(input int ftype, input int imm8, input int rd);
    return {8'b00011110, 2'(ftype), 1'b1, 8'(imm8), 3'b100, 5'b00000, 5'(rd)};
  endfunction

  // three same: q, u, size, opcode (10000 ADD or SUB, 10011 MUL, 00011 AND and friends)
  function automatic word_t simd_three_same(input bit q, input bit u, input int size,
                                            input int opcode, input int rm, input int rn,
                                            input int rd);
    return {1'b0, q, u, 5'b01110, 2'(size), 1'b1, 5'(rm), 5'(opcode), 1'b1, 5'(rn), 5'(rd)};
  endfunction

  // two-register misc: q, u, size, opcode (00101 CNT, 01011 ABS or NEG)
  function automatic word_t simd_two_misc(input bit q, input bit u, input int size,
                                          input int opcode, input int rn, input int rd);
    return {1'b0, q, u, 5'b01110, 2'(size), 5'b10000, 5'(opcode), 2'b10, 5'(rn), 5'(rd)};
  endfunction

  // DUP from general register, UMOV and INS: imm5 selects the element size
  function automatic word_t simd_copy(input bit q, input bit op, input int imm5, input int imm4,
                                      input int rn, input int rd);
    return {1'b0, q, op, 8'b01110000, 5'(imm5), 1'b0, 4'(imm4), 1'b1, 5'(rn), 5'(rd)};
  endfunction

  // modified immediate: imm8 is a:b:c:d:e:f:g:h
  function automatic word_t simd_modimm(input bit q, input bit op, input int cmode, input int imm8,
                                        input int rd);
    logic [7:0] imm;
    imm = 8'(imm8);
    return {1'b0, q, op, 10'b0111100000, imm[7:5], 4'(cmode), 1'b0, 1'b1, imm[4:0], 5'(rd)};
  endfunction

  // LD1 and ST1, multiple structures, no offset: opcode 0111 one register
  function automatic word_t simd_ldst_multi(input bit q, input bit l, input int opcode,
                                            input int size, input int rn, input int rt);
    return {1'b0, q, 7'b0011000, l, 6'b000000, 4'(opcode), 2'(size), 5'(rn), 5'(rt)};
  endfunction

endpackage
