// ============================================================================
// idu_stim.sv
// Instruction and bundle generators for the testbench
// ============================================================================

package idu_stim_pkg;

  import idu_asm_pkg::*;
  import idu_model_pkg::*;

  // ==========================================================================
  // Random fields
  // ==========================================================================

  function automatic int rnd(input int low, input int high);
    /* verilator no_inline_task */
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    /* verilator no_inline_task */
    return ($urandom % 100) < percent;
  endfunction

  // X0 to X30, never the zero register or SP
  function automatic int reg_any();
    /* verilator no_inline_task */
    return rnd(0, 30);
  endfunction

  // valid bitmask immediate fields for a 64-bit or 32-bit operation
  function automatic void bitmask_fields(input bit sf, output bit n, output int immr,
                                         output int imms);
    /* verilator no_inline_task */
    int size_log;
    int size;
    int ones;
    size_log = sf ? rnd(1, 6) : rnd(1, 5);
    size = 1 << size_log;
    ones = rnd(1, size - 1);
    immr = rnd(0, size - 1);
    if (size_log == 6) begin
      n = 1'b1;
      imms = ones - 1;
    end else begin
      n = 1'b0;
      imms = ((~(size * 2 - 1)) & 6'h3f) | (ones - 1);
      imms = imms & 6'h3f;
    end
  endfunction

  // ==========================================================================
  // Instructions by class
  // ==========================================================================

  function automatic word_t gen_int();
    /* verilator no_inline_task */
    bit sf;
    bit n;
    int immr;
    int imms;
    sf = chance(75);
    case (rnd(0, 17))
      0:  return addsub_imm(sf, rnd(0, 1), rnd(0, 1), rnd(0, 1), rnd(0, 4095), rnd(0, 31), rnd(0, 31));
      1:  return addsub_reg(sf, rnd(0, 1), rnd(0, 1), rnd(0, 2), reg_any(), sf ? rnd(0, 63) : rnd(0, 31),
                            reg_any(), rnd(0, 31));
      2:  return addsub_ext(sf, rnd(0, 1), rnd(0, 1), reg_any(), rnd(0, 7), rnd(0, 4), rnd(0, 31),
                            rnd(0, 31));
      3: begin
        bitmask_fields(sf, n, immr, imms);
        return logic_imm(sf, 2'(rnd(0, 3)), n, immr, imms, reg_any(), rnd(0, 31));
      end
      4:  return logic_reg(sf, 2'(rnd(0, 3)), rnd(0, 3), rnd(0, 1), reg_any(),
                           sf ? rnd(0, 63) : rnd(0, 31), reg_any(), rnd(0, 31));
      5:  return move_wide(sf, (rnd(0, 2) == 0) ? 2'b00 : 2'(rnd(2, 3)), sf ? rnd(0, 3) : rnd(0, 1),
                           rnd(0, 65535), reg_any());
      6:  return adr(reg_any(), rnd(-(1 << 20), (1 << 20) - 1));
      7:  return adrp(reg_any(), rnd(-(1 << 20), (1 << 20) - 1));
      8:  return bitfield(sf, 2'(rnd(0, 2)), sf ? rnd(0, 63) : rnd(0, 31), sf ? rnd(0, 63) : rnd(0, 31),
                          reg_any(), reg_any());
      9:  return extr(sf, reg_any(), sf ? rnd(0, 63) : rnd(0, 31), reg_any(), reg_any());
      10: return adc(sf, rnd(0, 1), rnd(0, 1), reg_any(), reg_any(), reg_any());
      11: return csel(sf, rnd(0, 1), rnd(0, 1), reg_any(), 4'(rnd(0, 15)), reg_any(), reg_any());
      12: return ccmp_imm(sf, rnd(0, 1), rnd(0, 31), 4'(rnd(0, 15)), reg_any(), rnd(0, 15));
      13: return dp2(sf, (rnd(0, 1) == 0) ? rnd(2, 3) : rnd(8, 11), reg_any(), reg_any(), reg_any());
      14: return dp1(sf, sf ? rnd(0, 5) : ((rnd(0, 1) == 0) ? rnd(0, 2) : rnd(4, 5)), reg_any(),
                     reg_any());
      15: return dp3(1'b1, (rnd(0, 3) == 0) ? 0 : 3'(rnd(1, 6) == 3 ? 5 : rnd(0, 2)), 1'b0,
                     reg_any(), reg_any(), reg_any(), reg_any());
      16: return dp3(sf, 0, rnd(0, 1), reg_any(), reg_any(), reg_any(), reg_any());
      default: return addsub_imm(sf, 1'b0, 1'b0, rnd(0, 1), rnd(0, 4095), reg_any(), reg_any());
    endcase
  endfunction

  function automatic word_t gen_branch();
    /* verilator no_inline_task */
    case (rnd(0, 6))
      0: return b_cond(4'(rnd(0, 15)), rnd(-(1 << 18), (1 << 18) - 1));
      1: return b_imm(rnd(0, 1), rnd(-(1 << 25), (1 << 25) - 1));
      2: return cbz(rnd(0, 1), rnd(0, 1), rnd(0, 31), rnd(-(1 << 18), (1 << 18) - 1));
      3: return tbz(rnd(0, 1), rnd(0, 63), rnd(0, 31), rnd(-(1 << 13), (1 << 13) - 1));
      4: return branch_reg(rnd(0, 2), rnd(0, 31));
      5: return branch_reg(2, 30);
      default: return b_cond(4'(rnd(0, 13)), rnd(-64, 63));
    endcase
  endfunction

  // SVC, HVC, SMC, BRK, HLT, DCPS1, DCPS2, DCPS3
  function automatic word_t exception_instr(input int which);
    /* verilator no_inline_task */
    logic [2:0] opc [8];
    logic [1:0] ll [8];
    opc = '{3'b000, 3'b000, 3'b000, 3'b001, 3'b010, 3'b101, 3'b101, 3'b101};
    ll = '{2'b01, 2'b10, 2'b11, 2'b00, 2'b00, 2'b01, 2'b10, 2'b11};
    return {8'b11010100, opc[which], 16'($urandom), 3'b000, ll[which]};
  endfunction

  function automatic word_t gen_system();
    /* verilator no_inline_task */
    if (chance(30)) return exception_instr(rnd(0, 7));
    case (rnd(0, 7))
      0: return nop();
      1: return hint(rnd(0, 127));
      2: return barrier(rnd(4, 6), rnd(0, 15));
      3: return svc(rnd(0, 65535));
      4: return brk(rnd(0, 65535));
      5: return mrs(rnd(0, 31), 16'h5e82 >> 1);
      6: return msr(rnd(0, 31), rnd(16'h4000, 16'h7fff));
      default: return mrs(rnd(0, 31), rnd(16'h4000, 16'h7fff));
    endcase
  endfunction

  // single loads and stores, no pair and no writeback
  function automatic word_t gen_ldst_single();
    /* verilator no_inline_task */
    int size;
    bit load;
    size = rnd(0, 3);
    load = rnd(0, 1);
    case (rnd(0, 7))
      0: return ldst_uimm(size, 1'b0, rnd(0, 1), rnd(0, 4095), rnd(0, 31), rnd(0, 31));
      1: return ldst_uimm(rnd(0, 2), 1'b0, rnd(2, 3), rnd(0, 4095), rnd(0, 31), rnd(0, 31));
      2: return ldst_imm9(size, 1'b0, rnd(0, 1), 0, rnd(-256, 255), rnd(0, 31), rnd(0, 31));
      3: return ldst_reg(size, 1'b0, rnd(0, 1), reg_any(), (rnd(0, 1) == 0) ? 3 : rnd(6, 7),
                         rnd(0, 1), rnd(0, 31), rnd(0, 31));
      4: return ldr_literal(rnd(0, 2), 1'b0, rnd(-(1 << 18), (1 << 18) - 1), rnd(0, 31));
      5: return ldst_excl(rnd(2, 3), 1'b0, rnd(0, 1), 1'b0, rnd(0, 1), 31, 31, rnd(0, 31), rnd(0, 31));
      6: return ldst_excl(rnd(2, 3), 1'b0, load, 1'b1, rnd(0, 1), load ? 31 : rnd(20, 29), rnd(10, 19),
                          rnd(30, 31), rnd(0, 9));
      default: return ldst_excl(rnd(2, 3), 1'b1, rnd(0, 1), 1'b0, 1'b1, 31, 31, rnd(0, 31),
                                rnd(0, 31));
    endcase
  endfunction

  // writeback forms of single loads and stores
  function automatic word_t gen_ldst_writeback();
    /* verilator no_inline_task */
    int size;
    size = rnd(0, 3);
    return ldst_imm9(size, 1'b0, rnd(0, 1), (rnd(0, 1) == 0) ? 1 : 3, rnd(-256, 255), reg_any(),
                     reg_any());
  endfunction

  // pair forms, with or without writeback
  function automatic word_t gen_ldst_pair(input bit writeback);
    /* verilator no_inline_task */
    int idx;
    bit v;
    int opc;
    bit load;
    idx = writeback ? ((rnd(0, 1) == 0) ? 1 : 3) : 2;
    v = chance(25);
    load = rnd(0, 1);
    if (v) opc = rnd(0, 2);
    else if (load) opc = (rnd(0, 3) == 0) ? 1 : 2 * rnd(0, 1);
    else opc = 2 * rnd(0, 1);
    return ldst_pair(opc, v, idx, load, rnd(-64, 63), reg_any(), reg_any(), reg_any());
  endfunction

  function automatic word_t gen_fp();
    /* verilator no_inline_task */
    int ftype;
    ftype = (rnd(0, 3) == 0) ? 0 : 1;
    case (rnd(0, 6))
      0: return fp_dp2(ftype, rnd(0, 8), rnd(0, 31), rnd(0, 31), rnd(0, 31));
      1: return fp_dp1(ftype, (rnd(0, 1) == 0) ? rnd(0, 3) : (ftype == 1 ? 4 : 5), rnd(0, 31),
                       rnd(0, 31));
      2: return fp_cmp(ftype, rnd(0, 31), rnd(0, 31));
      3: return fp_dp3(ftype, rnd(0, 1), rnd(0, 1), rnd(0, 31), rnd(0, 31), rnd(0, 31), rnd(0, 31));
      4: return fp_int(rnd(0, 1), ftype, 0, rnd(2, 3), reg_any(), rnd(0, 31));
      5: return fp_int(1'b1, 1, 0, rnd(6, 7), rnd(0, 31), rnd(0, 31));
      default: return fmov_imm(ftype, rnd(0, 255), rnd(0, 31));
    endcase
  endfunction

  function automatic word_t gen_simd();
    /* verilator no_inline_task */
    case (rnd(0, 6))
      0: return simd_three_same(rnd(0, 1), rnd(0, 1), rnd(0, 3), 5'b10000, rnd(0, 31), rnd(0, 31),
                                rnd(0, 31));
      1: return simd_three_same(rnd(0, 1), 1'b0, rnd(0, 2), 5'b10011, rnd(0, 31), rnd(0, 31),
                                rnd(0, 31));
      2: return simd_three_same(rnd(0, 1), rnd(0, 1), rnd(0, 3), 5'b00011, rnd(0, 31), rnd(0, 31),
                                rnd(0, 31));
      3: return simd_two_misc(rnd(0, 1), 1'b0, 0, 5'b00101, rnd(0, 31), rnd(0, 31));
      4: return simd_copy(1'b1, 1'b0, 1 << rnd(0, 3), 1, reg_any(), rnd(0, 31));
      5: return simd_modimm(rnd(0, 1), rnd(0, 1), rnd(0, 15), rnd(0, 255), rnd(0, 31));
      default: return simd_ldst_multi(rnd(0, 1), rnd(0, 1), 4'b0111, rnd(0, 3), rnd(0, 31),
                                      rnd(0, 31));
    endcase
  endfunction

  // unallocated in the Armv8.0-A base set
  function automatic word_t gen_undef();
    /* verilator no_inline_task */
    case (rnd(0, 3))
      0: return {3'b000, 4'b0000, 25'($urandom)};
      1: return {3'b000, 4'b0010, 25'($urandom)};
      2: return 32'h00000000;
      default: return {$urandom} & 32'hffff0000;
    endcase
  endfunction

  // system and exception encodings around the allocated ones
  function automatic word_t gen_system_space();
    /* verilator no_inline_task */
    logic [3:0] crn;
    int rt;
    rt = chance(70) ? 31 : rnd(0, 30);
    case (rnd(0, 3))
      0: crn = 4'b0010;
      1: crn = 4'b0011;
      2: crn = 4'b0100;
      default: crn = 4'(rnd(0, 15));
    endcase
    if (chance(30))
      return {8'b11010100, 3'(rnd(0, 7)), 16'($urandom), chance(70) ? 3'b000 : 3'(rnd(0, 7)),
              2'(rnd(0, 3))};
    if (chance(15)) return {7'b1101011, 4'(rnd(0, 15)), 5'b11111, 6'b000000, 5'(rnd(0, 31)), 5'b00000};
    return {10'b1101010100, 1'(rnd(0, 1)), 2'(rnd(0, 3)), chance(60) ? 3'b011 : 3'(rnd(0, 7)), crn,
            4'(rnd(0, 15)), 3'(rnd(0, 7)), 5'(rt)};
  endfunction

  // literal loads of both register files, and prefetches in every addressing form
  function automatic word_t gen_literal_prefetch();
    /* verilator no_inline_task */
    case (rnd(0, 4))
      0: return ldr_literal(rnd(0, 3), 1'b1, rnd(-(1 << 18), (1 << 18) - 1), rnd(0, 31));
      1: return ldr_literal(rnd(0, 3), 1'b0, rnd(-(1 << 18), (1 << 18) - 1), rnd(0, 31));
      2: return ldst_imm9(3, 1'b0, 2, rnd(0, 3), rnd(-256, 255), rnd(0, 31), rnd(0, 31));
      3: return ldst_uimm(3, 1'b0, 2, rnd(0, 4095), rnd(0, 31), rnd(0, 31));
      default: return ldst_reg(3, 1'b0, 2, rnd(0, 31), rnd(0, 7), rnd(0, 1), rnd(0, 31), rnd(0, 31));
    endcase
  endfunction

  // Prefetch forms: 0 unsigned offset, 1 PRFUM, 2 literal, 3 to 6 register offset with option
  // UXTW, LSL, SXTW and SXTX
  function automatic word_t prefetch_form(input int form, input int prfop, input int rn);
    /* verilator no_inline_task */
    int option [4];
    option = '{3'b010, 3'b011, 3'b110, 3'b111};
    case (form)
      0: return prfm_imm(prfop, rn, rnd(0, 4095));
      1: return prfum(prfop, rn, rnd(-256, 255));
      2: return prfm_literal(prfop, rnd(-(1 << 18), (1 << 18) - 1));
      default: return prfm_reg(prfop, rn, rnd(0, 31), option[(form - 3) % 4], rnd(0, 1));
    endcase
  endfunction

  // a prefetch of one form and one type (00 to 11)
  function automatic word_t gen_prefetch(input int form, input int kind);
    /* verilator no_inline_task */
    return prefetch_form(form, 8 * kind + rnd(0, 7), rnd(0, 31));
  endfunction

  // Encodings beside the prefetch forms that are unallocated whatever the type: PRFUM with
  // post-index, unprivileged or pre-index bits, the register offset with option bit 1 clear, and
  // the vector encodings of the unsigned offset and literal forms
  function automatic word_t gen_prefetch_unallocated(input int variant, input int prfop);
    /* verilator no_inline_task */
    int option [4];
    option = '{3'b000, 3'b001, 3'b100, 3'b101};
    case (variant)
      0, 1, 2: return ldst_imm9(3, 1'b0, 2, variant + 1, rnd(-256, 255), rnd(0, 31), prfop);
      3, 4, 5, 6: return ldst_reg(3, 1'b0, 2, rnd(0, 31), option[variant - 3], rnd(0, 1), rnd(0, 31),
                                  prfop);
      7: return ldst_uimm(3, 1'b1, 2, rnd(0, 4095), rnd(0, 31), prfop);
      default: return ldr_literal(3, 1'b1, rnd(-(1 << 18), (1 << 18) - 1), prfop);
    endcase
  endfunction

  // logical immediates with every field at random, allocated or not
  function automatic word_t gen_bitmask_space();
    /* verilator no_inline_task */
    bit sf;
    bit n;
    int immr;
    int imms;
    sf = rnd(0, 1);
    if (chance(70)) bitmask_fields(sf, n, immr, imms);
    else begin
      n = rnd(0, 1);
      immr = rnd(0, 63);
      imms = rnd(0, 63);
    end
    return logic_imm(sf, 2'(rnd(0, 3)), n, immr, imms, rnd(0, 31), rnd(0, 31));
  endfunction

  // an allocated encoding with one or two bits flipped
  function automatic word_t gen_flipped();
    /* verilator no_inline_task */
    word_t word;
    word = gen_any_base();
    word[rnd(0, 31)] ^= 1'b1;
    if (chance(40)) word[rnd(0, 31)] ^= 1'b1;
    return word;
  endfunction

  // any word, decoded by whatever class it falls in
  function automatic word_t gen_raw();
    /* verilator no_inline_task */
    return $urandom;
  endfunction

  // every class, with pair and writeback forms
  function automatic word_t gen_any();
    /* verilator no_inline_task */
    case (rnd(0, 15))
      12: return gen_flipped();
      13: return gen_system_space();
      14: return gen_literal_prefetch();
      15: return gen_bitmask_space();
      default: return gen_any_base();
    endcase
  endfunction

  function automatic word_t gen_any_base();
    /* verilator no_inline_task */
    case (rnd(0, 11))
      0, 1:  return gen_int();
      2:     return gen_branch();
      3:     return gen_system();
      4:     return gen_ldst_single();
      5:     return gen_ldst_writeback();
      6:     return gen_ldst_pair(1'b0);
      7:     return gen_ldst_pair(1'b1);
      8:     return gen_fp();
      9:     return gen_simd();
      10:    return gen_undef();
      default: return gen_raw();
    endcase
  endfunction

  // one micro-op under every crack mode and no fusion with any neighbour
  function automatic word_t gen_plain();
    /* verilator no_inline_task */
    case (rnd(0, 7))
      0: return addsub_reg(1'b1, rnd(0, 1), 1'b0, rnd(0, 2), reg_any(), rnd(0, 63), reg_any(),
                           reg_any());
      1: return logic_reg(1'b1, 2'(rnd(0, 2)), rnd(0, 3), rnd(0, 1), reg_any(), rnd(0, 63),
                          reg_any(), reg_any());
      2: return move_wide(1'b1, 2'b10, rnd(0, 3), rnd(0, 65535), reg_any());
      3: return dp3(1'b1, 0, rnd(0, 1), reg_any(), reg_any(), reg_any(), reg_any());
      4: return csel(1'b1, rnd(0, 1), rnd(0, 1), reg_any(), 4'(rnd(0, 15)), reg_any(), reg_any());
      5: return fp_dp2(1, rnd(0, 3), rnd(0, 31), rnd(0, 31), rnd(0, 31));
      6: return simd_three_same(1'b1, 1'b0, rnd(0, 3), 5'b10000, rnd(0, 31), rnd(0, 31), rnd(0, 31));
      default: return ldr_x(reg_any(), reg_any(), rnd(0, 4095));
    endcase
  endfunction

  // ==========================================================================
  // Pairs
  // ==========================================================================

  function automatic void gen_cmp_pair(output word_t first, output word_t second);
    /* verilator no_inline_task */
    bit sf;
    sf = chance(70);
    case (rnd(0, 3))
      0: first = cmp_imm(sf, rnd(0, 31), rnd(0, 4095));
      1: first = cmn_imm(sf, rnd(0, 31), rnd(0, 4095));
      2: first = cmp_reg(sf, reg_any(), reg_any(), rnd(0, 2), sf ? rnd(0, 63) : rnd(0, 31));
      default: first = cmn_reg(sf, reg_any(), reg_any(), rnd(0, 2), sf ? rnd(0, 63) : rnd(0, 31));
    endcase
    second = b_cond(4'(rnd(0, 13)), rnd(-(1 << 18), (1 << 18) - 1));
  endfunction

  function automatic void gen_tst_pair(output word_t first, output word_t second);
    /* verilator no_inline_task */
    bit sf;
    bit n;
    int immr;
    int imms;
    sf = chance(70);
    if (chance(50)) begin
      bitmask_fields(sf, n, immr, imms);
      first = tst_imm(sf, reg_any(), n, immr, imms);
    end else begin
      first = tst_reg(sf, reg_any(), reg_any(), rnd(0, 3), sf ? rnd(0, 63) : rnd(0, 31));
    end
    second = b_cond(4'(rnd(0, 13)), rnd(-(1 << 18), (1 << 18) - 1));
  endfunction

  function automatic void gen_adrp_add_pair(output word_t first, output word_t second);
    /* verilator no_inline_task */
    int xd;
    xd = reg_any();
    first = adrp(xd, rnd(-(1 << 20), (1 << 20) - 1));
    second = addsub_imm(1'b1, 1'b0, 1'b0, rnd(0, 1), rnd(0, 4095), xd, xd);
  endfunction

  function automatic void gen_adrp_ldr_pair(output word_t first, output word_t second);
    /* verilator no_inline_task */
    int xd;
    xd = reg_any();
    first = adrp(xd, rnd(-(1 << 20), (1 << 20) - 1));
    second = ldr_x(xd, xd, rnd(0, 4095));
  endfunction

  function automatic void gen_pair(input int pattern, output word_t first, output word_t second);
    /* verilator no_inline_task */
    case (pattern)
      0: gen_cmp_pair(first, second);
      1: gen_tst_pair(first, second);
      2: gen_adrp_add_pair(first, second);
      default: gen_adrp_ldr_pair(first, second);
    endcase
  endfunction

  // ==========================================================================
  // Bundles
  // ==========================================================================

  function automatic logic [47:0] gen_pc();
    logic [47:0] pc;
    pc = {$urandom, $urandom};
    pc[1:0] = 2'b00;
    if (chance(20)) pc[47:12] = '1;
    return pc;
  endfunction

  function automatic idu_bundle_t bundle_of(input word_t slot [8], input logic [7:0] valid);
    /* verilator no_inline_task */
    idu_bundle_t bundle;
    for (int i = 0; i < 8; i++) begin
      bundle.instr[i] = valid[i] ? slot[i] : $urandom;
    end
    bundle.pc = gen_pc();
    bundle.slot_valid = valid;
    return bundle;
  endfunction

  // CMP and B.cond, LDP, LDP, twice: ten micro-ops with both crack bits set
  function automatic idu_bundle_t peak_row();
    /* verilator no_inline_task */
    word_t slot [8];
    for (int half = 0; half < 2; half++) begin
      slot[4 * half] = cmp_imm(1'b1, reg_any(), rnd(0, 4095));
      slot[4 * half + 1] = b_cond(4'(rnd(0, 13)), rnd(-(1 << 18), (1 << 18) - 1));
      slot[4 * half + 2] = ldp_x(reg_any(), reg_any(), reg_any(), rnd(-64, 63));
      slot[4 * half + 3] = ldp_x(reg_any(), reg_any(), reg_any(), rnd(-64, 63));
    end
    return bundle_of(slot, 8'hff);
  endfunction

  function automatic idu_bundle_t ldp8_row();
    /* verilator no_inline_task */
    word_t slot [8];
    for (int i = 0; i < 8; i++) slot[i] = ldp_x(reg_any(), reg_any(), reg_any(), rnd(-64, 63));
    return bundle_of(slot, 8'hff);
  endfunction

  function automatic idu_bundle_t plain_row();
    /* verilator no_inline_task */
    word_t slot [8];
    for (int i = 0; i < 8; i++) slot[i] = gen_plain();
    return bundle_of(slot, 8'hff);
  endfunction

  // seven ADDs and an LDP in a random slot
  function automatic idu_bundle_t nine_row();
    /* verilator no_inline_task */
    word_t slot [8];
    int ldp_slot;
    ldp_slot = rnd(0, 7);
    for (int i = 0; i < 8; i++) begin
      slot[i] = (i == ldp_slot) ? ldp_x(reg_any(), reg_any(), reg_any(), rnd(-64, 63))
                                : add_imm(reg_any(), reg_any(), rnd(0, 4095));
    end
    return bundle_of(slot, 8'hff);
  endfunction

  // only slot 0 valid, holding an LDP
  function automatic idu_bundle_t single_ldp_row();
    /* verilator no_inline_task */
    word_t slot [8];
    for (int i = 0; i < 8; i++) slot[i] = ldp_x(reg_any(), reg_any(), reg_any(), rnd(-64, 63));
    return bundle_of(slot, 8'h01);
  endfunction

  // a memory copy loop body: writeback pairs with plain instructions between
  function automatic idu_bundle_t copy_row(input int pairs);
    /* verilator no_inline_task */
    word_t slot [8];
    int placed;
    placed = 0;
    for (int i = 0; i < 8; i++) begin
      if (placed < pairs && (8 - i <= pairs - placed || chance(50))) begin
        slot[i] = (placed % 2 == 0) ? ldp_x_post(rnd(2, 15), rnd(2, 15), 1, 2)
                                    : stp_x_post(rnd(2, 15), rnd(2, 15), 0, 2);
        placed++;
      end else begin
        slot[i] = gen_plain();
      end
    end
    return bundle_of(slot, 8'hff);
  endfunction

  // one row from a slot string, slot 0 first: L an LDP, A an ADD, W an LDP with writeback,
  // V a writeback pair on a base register below X16, S a post-index LDR, - an invalid slot
  function automatic idu_bundle_t text_row(input string text);
    /* verilator no_inline_task */
    word_t slot [8];
    logic [7:0] valid;
    for (int i = 0; i < 8; i++) begin
      valid[i] = 1'b1;
      case (text[i])
        "L":     slot[i] = ldp_x(rnd(0, 14), rnd(15, 29), reg_any(), rnd(-64, 63));
        "A":     slot[i] = add_imm(reg_any(), reg_any(), rnd(0, 4095));
        "W":     slot[i] = ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63));
        "V":     slot[i] = (rnd(0, 1) == 0) ? ldp_x_post(rnd(16, 22), rnd(23, 29), rnd(0, 15), rnd(-64, 63))
                                            : stp_x_post(rnd(16, 29), rnd(16, 29), rnd(0, 15), rnd(-64, 63));
        "S":     slot[i] = ldr_x_post(rnd(0, 29), 30, rnd(-256, 255));
        default: valid[i] = 1'b0;
      endcase
    end
    return bundle_of(slot, valid);
  endfunction

  function automatic idu_bundle_t random_row(input int valid_percent);
    /* verilator no_inline_task */
    word_t slot [8];
    logic [7:0] valid;
    for (int i = 0; i < 8; i++) begin
      slot[i] = gen_any();
      valid[i] = chance(valid_percent);
    end
    if (valid == 8'h00) valid[rnd(0, 7)] = 1'b1;
    return bundle_of(slot, valid);
  endfunction

endpackage
