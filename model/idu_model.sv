// ============================================================================
// idu_model.sv
// Reference model of the decoder's micro-op stream
// ============================================================================

package idu_model_pkg;

  // ==========================================================================
  // Bundles, configuration and expected micro-ops
  // ==========================================================================

  typedef struct packed {
    logic [3:0] fuse_en;
    logic [1:0] crack_mode;
  } idu_cfg_t;

  typedef struct {
    logic [31:0] instr [8];
    logic [47:0] pc;
    logic [7:0]  slot_valid;
  } idu_bundle_t;

  typedef struct {
    logic [111:0] uop;
    logic [111:0] care;
    int           slot;
    int           index;
  } idu_exp_t;

  // ==========================================================================
  // Micro-op codes
  // ==========================================================================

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
  localparam logic [3:0] CLASS_UNDEF   = 4'hf;

  localparam logic [5:0] OP_ADD_IMM   = 6'h00;
  localparam logic [5:0] OP_ADRADD    = 6'h33;
  localparam logic [5:0] OP_CMPB_IMM  = 6'h10;
  localparam logic [5:0] OP_TSTB_IMM  = 6'h16;
  localparam logic [5:0] OP_TSTB_SHIFT = 6'h17;

  // memory kinds
  localparam logic [3:0] KIND_LD     = 4'd0;
  localparam logic [3:0] KIND_LDSX   = 4'd1;
  localparam logic [3:0] KIND_LDSW   = 4'd2;
  localparam logic [3:0] KIND_LDT    = 4'd3;
  localparam logic [3:0] KIND_LDTSX  = 4'd4;
  localparam logic [3:0] KIND_LDTSW  = 4'd5;
  localparam logic [3:0] KIND_PRFM   = 4'd6;
  localparam logic [3:0] KIND_ADRLDR = 4'd12;
  localparam logic [3:0] KIND_ST     = 4'd0;
  localparam logic [3:0] KIND_STT    = 4'd1;

  localparam logic [5:0] UNUSED = 6'b011111;

  // ==========================================================================
  // One decoded instruction
  // ==========================================================================

  typedef struct {
    bit          allocated;
    logic [3:0]  cls;
    logic [5:0]  opcode;
    logic [5:0]  rd;
    logic [5:0]  rn;
    logic [5:0]  rm;
    logic [5:0]  ra;
    logic [3:0]  cond;
    logic [2:0]  size;
    bit          w;
    bit          p;
    bit          s;
    logic [63:0] imm;
    logic [111:0] care;

    // crack inputs
    bit          pair_form;
    bit          writeback_form;
    logic [31:0] access_offset;
    logic [31:0] increment;
    logic [31:0] reg_bytes;
    logic [3:0]  single_kind;
    logic [4:0]  rt;
    logic [4:0]  rt2;
    logic [4:0]  base;
    bit          vector;
    bit          unpredictable;
  } idu_dec_t;

  class idu_row;
    idu_exp_t uops [$];
    int       fused;
    int       cracked;
  endclass

  class idu_model;

    // ========================================================================
    // Field helpers
    // ========================================================================

    static function logic [5:0] gpr(input logic [4:0] number);
      return {1'b0, number};
    endfunction

    static function logic [5:0] vreg(input logic [4:0] number);
      return {1'b1, number};
    endfunction

    static function logic [63:0] sext(input logic [63:0] value, input int bits);
      logic [63:0] mask;
      mask = (bits >= 64) ? '1 : ((64'd1 << bits) - 64'd1);
      value = value & mask;
      if (bits < 64 && value[bits-1]) value = value | ~mask;
      return value;
    endfunction

    static function logic [63:0] aux(input logic [15:0] value);
      return {value, 48'h0};
    endfunction

    static function idu_dec_t blank(input logic [31:0] instr);
      idu_dec_t dec;
      dec.allocated = 1'b0;
      dec.cls = CLASS_UNDEF;
      dec.opcode = 6'h00;
      dec.rd = UNUSED;
      dec.rn = UNUSED;
      dec.rm = UNUSED;
      dec.ra = UNUSED;
      dec.cond = 4'h0;
      dec.size = 3'd0;
      dec.w = 1'b0;
      dec.p = 1'b0;
      dec.s = 1'b0;
      dec.imm = {32'h0, instr};
      dec.care = '1;
      dec.pair_form = 1'b0;
      dec.writeback_form = 1'b0;
      dec.access_offset = '0;
      dec.increment = '0;
      dec.reg_bytes = '0;
      dec.single_kind = '0;
      dec.rt = '0;
      dec.rt2 = '0;
      dec.base = '0;
      dec.vector = 1'b0;
      dec.unpredictable = 1'b0;
      return dec;
    endfunction

    // a row matched: start from the integer defaults of Specification, section 4.1.1
    static function idu_dec_t row(input logic [31:0] instr, input logic [3:0] cls,
                                  input logic [5:0] opcode);
      idu_dec_t dec;
      dec = blank(instr);
      dec.allocated = 1'b1;
      dec.cls = cls;
      dec.opcode = opcode;
      dec.imm = '0;
      dec.size = {2'b01, instr[31]};
      return dec;
    endfunction

    static function logic [111:0] pack(input idu_dec_t dec, input int index, input int count);
      return {dec.imm, dec.cls, dec.opcode, dec.rd, dec.rn, dec.rm, dec.ra, dec.cond, dec.size,
              dec.w, dec.p, dec.s, 2'(index), 2'(count)};
    endfunction

    // ========================================================================
    // Bitmask immediates
    // ========================================================================

    // wmask of DecodeBitMasks with immediate = TRUE; returns 0 where it is UNDEFINED
    static function bit bitmask(input bit n, input logic [5:0] imms, input logic [5:0] immr,
                                input bit sf, output logic [63:0] mask);
      logic [6:0] combined;
      int len;
      int levels;
      int ones;
      int rotate;
      int esize;
      logic [63:0] element;
      combined = {n, ~imms};
      len = -1;
      for (int i = 6; i >= 0; i--) begin
        if (combined[i] && len < 0) len = i;
      end
      mask = '0;
      if (len < 1) return 1'b0;
      levels = (1 << len) - 1;
      if ((imms & levels) == levels) return 1'b0;
      ones = (imms & levels) + 1;
      rotate = immr & levels;
      esize = 1 << len;
      element = (ones >= 64) ? '1 : ((64'd1 << ones) - 64'd1);
      if (rotate > 0) begin
        element = ((element >> rotate) | (element << (esize - rotate)));
        if (esize < 64) element = element & ((64'd1 << esize) - 64'd1);
      end
      for (int i = 0; i < 64; i += esize) mask = mask | (element << i);
      if (!sf) mask = {32'h0, mask[31:0]};
      return 1'b1;
    endfunction

    // ========================================================================
    // Integer data processing
    // ========================================================================

    static function idu_dec_t dec_dp_imm(input logic [31:0] instr, input logic [47:0] pc);
      idu_dec_t dec;
      bit sf;
      logic [63:0] value;
      sf = instr[31];
      dec = blank(instr);

      // PC-relative
      if (instr[28:24] == 5'b10000) begin
        dec = row(instr, CLASS_ALU, 6'h32);
        dec.size = 3'd3;
        dec.rd = gpr(instr[4:0]);
        value = sext({instr[23:5], instr[30:29]}, 21);
        if (instr[31]) dec.imm = {16'h0, pc[47:12], 12'h000} + (value << 12);
        else dec.imm = {16'h0, pc} + value;
        return dec;
      end

      // add and subtract, immediate
      if (instr[28:23] == 6'b100010) begin
        dec = row(instr, CLASS_ALU, instr[30] ? 6'h01 : 6'h00);
        dec.s = instr[29];
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.imm = instr[22] ? {40'h0, instr[21:10], 12'h000} : {52'h0, instr[21:10]};
        return dec;
      end

      // logical, immediate
      if (instr[28:23] == 6'b100100) begin
        if (!sf && instr[22]) return dec;
        if (!bitmask(instr[22], instr[15:10], instr[21:16], sf, value)) return dec;
        case (instr[30:29])
          2'b00: dec = row(instr, CLASS_ALU, 6'h08);
          2'b01: dec = row(instr, CLASS_ALU, 6'h09);
          2'b10: dec = row(instr, CLASS_ALU, 6'h0a);
          default: begin
            dec = row(instr, CLASS_ALU, 6'h08);
            dec.s = 1'b1;
          end
        endcase
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.imm = value;
        return dec;
      end

      // move wide
      if (instr[28:23] == 6'b100101) begin
        if (instr[30:29] == 2'b01) return dec;
        if (!sf && instr[22]) return dec;
        if (instr[30:29] == 2'b11) begin
          dec = row(instr, CLASS_ALU, 6'h31);
          dec.imm = {46'h0, instr[22:21], instr[20:5]};
          dec.ra = gpr(instr[4:0]);
        end else begin
          dec = row(instr, CLASS_ALU, 6'h30);
          value = {48'h0, instr[20:5]} << (16 * instr[22:21]);
          if (instr[30:29] == 2'b00) begin
            value = ~value;
            if (!sf) value[63:32] = '0;
          end
          dec.imm = value;
        end
        dec.rd = gpr(instr[4:0]);
        return dec;
      end

      // bitfield
      if (instr[28:23] == 6'b100110) begin
        if (instr[30:29] == 2'b11 || sf != instr[22]) return dec;
        if (!sf && (instr[21] || instr[15])) return dec;
        dec = row(instr, CLASS_ALU, 6'h2c + 6'(instr[30:29]));
        dec.imm = aux({4'h0, instr[21:16], instr[15:10]});
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (instr[30:29] == 2'b01) dec.ra = gpr(instr[4:0]);
        return dec;
      end

      // extract
      if (instr[28:23] == 6'b100111) begin
        if (instr[30:29] != 2'b00 || instr[21] || sf != instr[22]) return dec;
        if (!sf && instr[15]) return dec;
        dec = row(instr, CLASS_ALU, 6'h2f);
        dec.imm = aux({10'h0, instr[15:10]});
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        return dec;
      end

      return dec;
    endfunction

    static function idu_dec_t dec_dp_reg(input logic [31:0] instr);
      idu_dec_t dec;
      bit sf;
      logic [15:0] shift_aux;
      sf = instr[31];
      shift_aux = {8'h0, instr[23:22], instr[15:10]};
      dec = blank(instr);

      // logical, shifted register
      if (instr[28:24] == 5'b01010) begin
        if (!sf && instr[15]) return dec;
        case ({instr[30:29], instr[21]})
          3'b000: dec = row(instr, CLASS_ALU, 6'h10);
          3'b001: dec = row(instr, CLASS_ALU, 6'h11);
          3'b010: dec = row(instr, CLASS_ALU, 6'h12);
          3'b011: dec = row(instr, CLASS_ALU, 6'h13);
          3'b100: dec = row(instr, CLASS_ALU, 6'h14);
          3'b101: dec = row(instr, CLASS_ALU, 6'h15);
          3'b110: dec = row(instr, CLASS_ALU, 6'h10);
          default: dec = row(instr, CLASS_ALU, 6'h11);
        endcase
        dec.s = (instr[30:29] == 2'b11);
        dec.imm = aux(shift_aux);
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // add and subtract, shifted and extended register
      if (instr[28:24] == 5'b01011) begin
        if (!instr[21]) begin
          if (instr[23:22] == 2'b11 || (!sf && instr[15])) return dec;
          dec = row(instr, CLASS_ALU, instr[30] ? 6'h03 : 6'h02);
        end else begin
          if (instr[23:22] != 2'b00 || instr[12:10] > 3'd4) return dec;
          dec = row(instr, CLASS_ALU, instr[30] ? 6'h05 : 6'h04);
        end
        dec.s = instr[29];
        dec.imm = aux(shift_aux);
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // add and subtract with carry
      if (instr[28:21] == 8'b11010000) begin
        if (instr[15:10] != 6'h00) return dec;
        dec = row(instr, CLASS_ALU, instr[30] ? 6'h07 : 6'h06);
        dec.s = instr[29];
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // conditional compare
      if (instr[28:21] == 8'b11010010) begin
        if (!instr[29] || instr[10] || instr[4]) return dec;
        dec = row(instr, CLASS_ALU, 6'h18 + 6'({instr[11], instr[30]}));
        dec.s = 1'b1;
        dec.cond = instr[15:12];
        dec.imm = aux({12'h0, instr[3:0]});
        dec.rn = gpr(instr[9:5]);
        if (instr[11]) dec.imm[4:0] = instr[20:16];
        else dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // conditional select
      if (instr[28:21] == 8'b11010100) begin
        if (instr[29] || instr[11]) return dec;
        dec = row(instr, CLASS_ALU, 6'h1c + 6'({instr[30], instr[10]}));
        dec.cond = instr[15:12];
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // two-source and one-source
      if (instr[28:21] == 8'b11010110) begin
        if (instr[29]) return dec;
        if (!instr[30]) begin
          case (instr[15:10])
            6'b000010: dec = row(instr, CLASS_MULDIV, 6'h08);
            6'b000011: dec = row(instr, CLASS_MULDIV, 6'h09);
            6'b001000: dec = row(instr, CLASS_ALU, 6'h20);
            6'b001001: dec = row(instr, CLASS_ALU, 6'h21);
            6'b001010: dec = row(instr, CLASS_ALU, 6'h22);
            6'b001011: dec = row(instr, CLASS_ALU, 6'h23);
            default: return dec;
          endcase
          dec.rm = gpr(instr[20:16]);
        end else begin
          if (instr[20:16] != 5'b00000) return dec;
          case (instr[15:10])
            6'b000000: dec = row(instr, CLASS_ALU, 6'h24);
            6'b000001: dec = row(instr, CLASS_ALU, 6'h25);
            6'b000010: dec = row(instr, CLASS_ALU, sf ? 6'h26 : 6'h27);
            6'b000011: begin
              if (!sf) return dec;
              dec = row(instr, CLASS_ALU, 6'h27);
            end
            6'b000100: dec = row(instr, CLASS_ALU, 6'h28);
            6'b000101: dec = row(instr, CLASS_ALU, 6'h29);
            default: return dec;
          endcase
        end
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        return dec;
      end

      // three-source
      if (instr[28:24] == 5'b11011) begin
        logic [5:0] opcode;
        bit accumulate;
        if (instr[30:29] != 2'b00) return dec;
        accumulate = 1'b1;
        case ({instr[23:21], instr[15]})
          4'b0000: opcode = 6'h00;
          4'b0001: opcode = 6'h01;
          4'b0010: opcode = 6'h02;
          4'b0011: opcode = 6'h03;
          4'b0100: begin
            opcode = 6'h06;
            accumulate = 1'b0;
          end
          4'b1010: opcode = 6'h04;
          4'b1011: opcode = 6'h05;
          4'b1100: begin
            opcode = 6'h07;
            accumulate = 1'b0;
          end
          default: return dec;
        endcase
        if (!sf && opcode > 6'h01) return dec;
        dec = row(instr, CLASS_MULDIV, opcode);
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        if (accumulate) dec.ra = gpr(instr[14:10]);
        return dec;
      end

      return dec;
    endfunction

    // ========================================================================
    // Branches, exceptions and system
    // ========================================================================

    static function idu_dec_t dec_branch(input logic [31:0] instr, input logic [47:0] pc);
      idu_dec_t dec;
      logic [47:0] target;
      dec = blank(instr);

      // unconditional immediate
      if (instr[30:26] == 5'b00101) begin
        dec = row(instr, CLASS_BRANCH, instr[31] ? 6'h01 : 6'h00);
        dec.size = 3'd3;
        target = pc + 48'(sext({instr[25:0], 2'b00}, 28));
        dec.imm = {16'h0, target};
        if (instr[31]) dec.rd = gpr(5'd30);
        return dec;
      end

      // compare and branch
      if (instr[30:25] == 6'b011010) begin
        dec = row(instr, CLASS_BRANCH, instr[24] ? 6'h04 : 6'h03);
        target = pc + 48'(sext({instr[23:5], 2'b00}, 21));
        dec.imm = {16'h0, target};
        dec.rn = gpr(instr[4:0]);
        return dec;
      end

      // test and branch
      if (instr[30:25] == 6'b011011) begin
        dec = row(instr, CLASS_BRANCH, instr[24] ? 6'h06 : 6'h05);
        target = pc + 48'(sext({instr[18:5], 2'b00}, 16));
        dec.imm = {10'h0, instr[31], instr[23:19], target};
        dec.rn = gpr(instr[4:0]);
        return dec;
      end

      // conditional branch
      if (instr[31:25] == 7'b0101010) begin
        if (instr[24] || instr[4]) return dec;
        dec = row(instr, CLASS_BRANCH, 6'h02);
        dec.size = 3'd3;
        dec.cond = instr[3:0];
        target = pc + 48'(sext({instr[23:5], 2'b00}, 21));
        dec.imm = {16'h0, target};
        return dec;
      end

      // exception generation
      if (instr[31:24] == 8'b11010100) begin
        logic [5:0] opcode;
        case ({instr[23:21], instr[4:0]})
          8'b000_00001: opcode = 6'h10;
          8'b000_00010: opcode = 6'h11;
          8'b000_00011: opcode = 6'h12;
          8'b001_00000: opcode = 6'h13;
          8'b010_00000: opcode = 6'h14;
          8'b101_00001: opcode = 6'h15;
          8'b101_00010: opcode = 6'h16;
          8'b101_00011: opcode = 6'h17;
          default: return dec;
        endcase
        dec = row(instr, CLASS_SYSTEM, opcode);
        dec.size = 3'd0;
        dec.imm = {48'h0, instr[20:5]};
        return dec;
      end

      // system
      if (instr[31:22] == 10'b1101010100) begin
        logic [5:0] opcode;
        bit l;
        logic [1:0] op0;
        logic [2:0] op1;
        logic [3:0] crn;
        logic [2:0] op2;
        bit rt_ones;
        l = instr[21];
        op0 = instr[20:19];
        op1 = instr[18:16];
        crn = instr[15:12];
        op2 = instr[7:5];
        rt_ones = (instr[4:0] == 5'b11111);
        if (!l && op0 == 2'b00 && op1 == 3'b011 && crn == 4'b0010 && rt_ones) opcode = 6'h00;
        else if (!l && op0 == 2'b00 && op1 == 3'b011 && crn == 4'b0011 && rt_ones && op2 == 3'b010)
          opcode = 6'h01;
        else if (!l && op0 == 2'b00 && op1 == 3'b011 && crn == 4'b0011 && rt_ones && op2 == 3'b100)
          opcode = 6'h02;
        else if (!l && op0 == 2'b00 && op1 == 3'b011 && crn == 4'b0011 && rt_ones && op2 == 3'b101)
          opcode = 6'h03;
        else if (!l && op0 == 2'b00 && op1 == 3'b011 && crn == 4'b0011 && rt_ones && op2 == 3'b110)
          opcode = 6'h04;
        else if (!l && op0 == 2'b00 && crn == 4'b0100 && rt_ones &&
                 ({op1, op2} == 6'b000_101 || {op1, op2} == 6'b011_110 ||
                  {op1, op2} == 6'b011_111))
          opcode = 6'h05;
        else if (!l && op0 == 2'b01) opcode = 6'h06;
        else if (l && op0 == 2'b01) opcode = 6'h07;
        else if (!l && op0[1]) opcode = 6'h08;
        else if (l && op0[1]) opcode = 6'h09;
        else return dec;
        dec = row(instr, CLASS_SYSTEM, opcode);
        dec.size = 3'd0;
        dec.imm = {48'h0, instr[20:5]};
        if (opcode == 6'h07 || opcode == 6'h09) dec.rd = gpr(instr[4:0]);
        if (opcode == 6'h06 || opcode == 6'h08) dec.rn = gpr(instr[4:0]);
        return dec;
      end

      // branch to register
      if (instr[31:25] == 7'b1101011) begin
        logic [5:0] opcode;
        if (instr[20:16] != 5'b11111 || instr[15:10] != 6'h00 || instr[4:0] != 5'h00) return dec;
        case (instr[24:21])
          4'b0000: opcode = 6'h07;
          4'b0001: opcode = 6'h08;
          4'b0010: opcode = 6'h09;
          4'b0100: opcode = 6'h0a;
          4'b0101: opcode = 6'h0b;
          default: return dec;
        endcase
        if ((opcode == 6'h0a || opcode == 6'h0b) && instr[9:5] != 5'b11111) return dec;
        dec = row(instr, CLASS_BRANCH, opcode);
        dec.size = 3'd3;
        if (opcode == 6'h07 || opcode == 6'h08 || opcode == 6'h09) dec.rn = gpr(instr[9:5]);
        if (opcode == 6'h08) dec.rd = gpr(5'd30);
        return dec;
      end

      return dec;
    endfunction

    // ========================================================================
    // Loads and stores
    // ========================================================================

    // kind and size of the single-register groups; 0 where unallocated
    static function bit single_kind(input logic [31:0] instr, input bit unprivileged,
                                    output logic [3:0] cls, output logic [3:0] kind,
                                    output logic [2:0] size);
      bit v;
      logic [1:0] opc;
      logic [1:0] sz;
      v = instr[26];
      opc = instr[23:22];
      sz = instr[31:30];
      size = {1'b0, sz};
      if (!v) begin
        case (opc)
          2'b00: begin
            cls = CLASS_STORE;
            kind = unprivileged ? KIND_STT : KIND_ST;
          end
          2'b01: begin
            cls = CLASS_LOAD;
            kind = unprivileged ? KIND_LDT : KIND_LD;
          end
          2'b10: begin
            cls = CLASS_LOAD;
            if (sz == 2'b11) begin
              kind = KIND_PRFM;
              size = 3'd3;
            end else begin
              kind = unprivileged ? KIND_LDTSX : KIND_LDSX;
            end
          end
          default: begin
            cls = CLASS_LOAD;
            kind = unprivileged ? KIND_LDTSW : KIND_LDSW;
            if (sz[1]) return 1'b0;
          end
        endcase
      end else begin
        kind = 4'd0;
        cls = opc[0] ? CLASS_FPLOAD : CLASS_FPSTORE;
        if (opc[1]) begin
          if (sz != 2'b00) return 1'b0;
          size = 3'd4;
        end
      end
      return 1'b1;
    endfunction

    // A prefetch of an unallocated type (Rt[4:3] = 11) is a hint with no register and no access.
    // Its imm is formed as for the prefetch, but from the hint's size of 0.
    static function idu_dec_t prefetch_hint(input idu_dec_t dec, input logic [31:0] instr);
      if (instr[4:3] != 2'b11) return dec;
      dec.cls = CLASS_SYSTEM;
      dec.opcode = 6'h00;
      dec.rd = UNUSED;
      dec.rn = UNUSED;
      dec.rm = UNUSED;
      dec.ra = UNUSED;
      dec.cond = 4'h0;
      dec.size = 3'd0;
      dec.w = 1'b0;
      dec.p = 1'b0;
      dec.s = 1'b0;
      return dec;
    endfunction

    static function idu_dec_t dec_ldst(input logic [31:0] instr, input logic [47:0] pc);
      idu_dec_t dec;
      bit v;
      bit l;
      logic [3:0] cls;
      logic [3:0] kind;
      logic [2:0] size;
      logic [63:0] value;
      v = instr[26];
      l = instr[22];
      dec = blank(instr);

      // Advanced SIMD multiple structures
      if (!instr[31] && ((instr[29:23] == 7'b0011000 && instr[21:16] == 6'h00) ||
                         (instr[29:23] == 7'b0011001 && !instr[21]))) begin
        case (instr[15:12])
          4'b0000, 4'b0010, 4'b0100, 4'b0110, 4'b0111, 4'b1000, 4'b1010: ;
          default: return dec;
        endcase
        if ({instr[11:10], instr[30]} == 3'b110 &&
            (instr[15:12] == 4'b0000 || instr[15:12] == 4'b0100 || instr[15:12] == 4'b1000))
          return dec;
        dec = row(instr, l ? CLASS_FPLOAD : CLASS_FPSTORE, 6'h30);
        dec.size = {1'b0, instr[11:10]};
        dec.w = instr[23];
        dec.imm = {32'h0, instr};
        dec.rd = vreg(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (instr[23] && instr[20:16] != 5'b11111) dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // Advanced SIMD single structure
      if (!instr[31] && ((instr[29:23] == 7'b0011010 && instr[20:16] == 5'h00) ||
                         instr[29:23] == 7'b0011011)) begin
        logic [2:0] opcode;
        bit s;
        logic [1:0] sz;
        opcode = instr[15:13];
        s = instr[12];
        sz = instr[11:10];
        if ((opcode == 3'b010 || opcode == 3'b011) && sz[0]) return dec;
        if ((opcode == 3'b100 || opcode == 3'b101) && (sz[1] || (sz == 2'b01 && s))) return dec;
        if ((opcode == 3'b110 || opcode == 3'b111) && (!l || s)) return dec;
        dec = row(instr, l ? CLASS_FPLOAD : CLASS_FPSTORE, 6'h31);
        case (opcode[2:1])
          2'b00: dec.size = 3'd0;
          2'b01: dec.size = 3'd1;
          2'b10: dec.size = 3'd2 + 3'(sz[0]);
          default: dec.size = {1'b0, sz};
        endcase
        dec.w = instr[23];
        dec.imm = {32'h0, instr};
        dec.rd = vreg(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (instr[23] && instr[20:16] != 5'b11111) dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // exclusive and ordered
      if (instr[29:24] == 6'b001000) begin
        bit o2;
        bit o1;
        bit o0;
        o2 = instr[23];
        o1 = instr[21];
        o0 = instr[15];
        if (!o2 && !o1) begin
          if (!l) dec = row(instr, CLASS_STORE, o0 ? 6'd3 : 6'd2);
          else dec = row(instr, CLASS_LOAD, o0 ? 6'd8 : 6'd7);
          dec.size = {1'b0, instr[31:30]};
        end else if (!o2 && o1) begin
          if (!instr[31]) return dec;
          if (!l) dec = row(instr, CLASS_STORE, o0 ? 6'd6 : 6'd5);
          else dec = row(instr, CLASS_LOAD, o0 ? 6'd11 : 6'd10);
          dec.size = 3'd2 + 3'(instr[30]);
          dec.ra = gpr(instr[14:10]);
        end else if (o2 && !o1 && o0) begin
          if (!l) dec = row(instr, CLASS_STORE, 6'd4);
          else dec = row(instr, CLASS_LOAD, 6'd9);
          dec.size = {1'b0, instr[31:30]};
        end else begin
          return dec;
        end
        dec.rd = gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (!l && !o2) dec.rm = gpr(instr[20:16]);
        return dec;
      end

      // literal
      if (instr[29:27] == 3'b011 && instr[25:24] == 2'b00) begin
        if (v && instr[31:30] == 2'b11) return dec;
        if (!v) begin
          case (instr[31:30])
            2'b00: begin
              dec = row(instr, CLASS_LOAD, {2'b10, KIND_LD});
              dec.size = 3'd2;
            end
            2'b01: begin
              dec = row(instr, CLASS_LOAD, {2'b10, KIND_LD});
              dec.size = 3'd3;
            end
            2'b10: begin
              dec = row(instr, CLASS_LOAD, {2'b10, KIND_LDSX});
              dec.size = 3'd2;
            end
            default: begin
              dec = row(instr, CLASS_LOAD, {2'b10, KIND_PRFM});
              dec.size = 3'd3;
            end
          endcase
          dec.rd = gpr(instr[4:0]);
        end else begin
          dec = row(instr, CLASS_FPLOAD, {2'b10, 4'd0});
          dec.size = 3'd2 + 3'(instr[31:30]);
          dec.rd = vreg(instr[4:0]);
        end
        value = sext({instr[23:5], 2'b00}, 21);
        dec.imm = {16'h0, pc} + value;
        if (!v && instr[31:30] == 2'b11) dec = prefetch_hint(dec, instr);
        return dec;
      end

      // pair
      if (instr[29:27] == 3'b101) begin
        logic [1:0] opc;
        logic [1:0] form;
        opc = instr[31:30];
        form = instr[24:23];
        if (!v) begin
          case (opc)
            2'b00: begin
              cls = l ? CLASS_LOAD : CLASS_STORE;
              kind = KIND_LD;
              size = 3'd2;
            end
            2'b01: begin
              if (!l || form == 2'b00) return dec;
              cls = CLASS_LOAD;
              kind = KIND_LDSX;
              size = 3'd2;
            end
            2'b10: begin
              cls = l ? CLASS_LOAD : CLASS_STORE;
              kind = KIND_LD;
              size = 3'd3;
            end
            default: return dec;
          endcase
        end else begin
          if (opc == 2'b11) return dec;
          cls = l ? CLASS_FPLOAD : CLASS_FPSTORE;
          kind = 4'd0;
          size = 3'd2 + 3'(opc);
        end
        dec = row(instr, cls, {2'b00, kind});
        dec.size = size;
        dec.p = 1'b1;
        dec.pair_form = 1'b1;
        dec.writeback_form = form[0];
        dec.single_kind = kind;
        dec.vector = v;
        dec.reg_bytes = 32'd1 << size;
        dec.increment = 32'(sext({57'h0, instr[21:15]}, 7) << size);
        dec.access_offset = (form == 2'b01) ? 32'h0 : dec.increment;
        dec.w = form[0];
        dec.imm = {dec.w ? dec.increment : 32'h0, dec.access_offset};
        dec.rt = instr[4:0];
        dec.rt2 = instr[14:10];
        dec.base = instr[9:5];
        dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
        dec.ra = v ? vreg(instr[14:10]) : gpr(instr[14:10]);
        dec.rn = gpr(instr[9:5]);
        if (l && !v && (instr[4:0] == instr[14:10] ||
                        (form[0] && (instr[4:0] == instr[9:5] || instr[14:10] == instr[9:5]) &&
                         instr[9:5] != 5'd31)))
          dec.unpredictable = 1'b1;
        return dec;
      end

      // unsigned offset
      if (instr[29:27] == 3'b111 && instr[25:24] == 2'b01) begin
        if (!single_kind(instr, 1'b0, cls, kind, size)) return dec;
        dec = row(instr, cls, {2'b00, kind});
        dec.size = size;
        dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
        dec.imm = {32'h0, 32'({20'h0, instr[21:10]} << dec.size)};
        return dec;
      end

      // 9-bit immediate forms
      if (instr[29:27] == 3'b111 && instr[25:24] == 2'b00 && !instr[21]) begin
        logic [1:0] form;
        form = instr[11:10];
        if (v && form == 2'b10) return dec;
        if (!single_kind(instr, form == 2'b10, cls, kind, size)) return dec;
        if (kind == KIND_PRFM && !v && form != 2'b00) return dec;
        dec = row(instr, cls, {2'b00, kind});
        dec.size = size;
        dec.increment = 32'(sext({55'h0, instr[20:12]}, 9));
        dec.access_offset = (form == 2'b01) ? 32'h0 : dec.increment;
        dec.writeback_form = form[0];
        dec.w = form[0];
        dec.imm = {dec.w ? dec.increment : 32'h0, dec.access_offset};
        dec.base = instr[9:5];
        dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
        return dec;
      end

      // register offset
      if (instr[29:27] == 3'b111 && instr[25:24] == 2'b00 && instr[21] && instr[11:10] == 2'b10)
        begin
        if (!instr[14]) return dec;
        if (!single_kind(instr, 1'b0, cls, kind, size)) return dec;
        dec = row(instr, cls, {2'b01, kind});
        dec.size = size;
        dec.imm = {60'h0, instr[15:12]};
        dec.rd = v ? vreg(instr[4:0]) : gpr(instr[4:0]);
        dec.rn = gpr(instr[9:5]);
        dec.rm = gpr(instr[20:16]);
        if (kind == KIND_PRFM && !v) dec = prefetch_hint(dec, instr);
        return dec;
      end

      return dec;
    endfunction

    // ========================================================================
    // Floating point and Advanced SIMD
    // ========================================================================

    static function idu_dec_t dec_fp_simd(input logic [31:0] instr);
      idu_dec_t dec;
      int group;
      bit fp;
      bit scalar;
      bit uses_rm;
      dec = blank(instr);
      group = -1;
      fp = 1'b0;
      scalar = 1'b0;

      // scalar floating point
      if (!instr[30] && instr[28:24] == 5'b11110) begin
        fp = 1'b1;
        if (!instr[21]) group = 0;
        else if (instr[15:10] == 6'b000000) group = 1;
        else if (instr[14:10] == 5'b10000) group = 2;
        else if (instr[13:10] == 4'b1000) group = 3;
        else if (instr[12:10] == 3'b100) group = 4;
        else if (instr[11:10] == 2'b01) group = 5;
        else if (instr[11:10] == 2'b10) group = 6;
        else if (instr[11:10] == 2'b11) group = 7;
      end else if (!instr[30] && instr[28:24] == 5'b11111) begin
        fp = 1'b1;
        group = 8;
      end

      if (fp) begin
        if (group < 0 || instr[29]) return dec;
        if (instr[31] && group > 1) return dec;
        dec = row(instr, CLASS_FP, 6'(group));
        case (instr[23:22])
          2'b00: dec.size = 3'd2;
          2'b01: dec.size = 3'd3;
          2'b10: dec.size = 3'd4;
          default: dec.size = 3'd1;
        endcase
        dec.imm = {32'h0, instr};
        dec.rd = vreg(instr[4:0]);
        dec.rn = vreg(instr[9:5]);
        if (group <= 1) begin
          if (instr[18:16] == 3'b010 || instr[18:16] == 3'b011 ||
              (group == 1 && instr[18:16] == 3'b111))
            dec.rn = gpr(instr[9:5]);
          else
            dec.rd = gpr(instr[4:0]);
        end
        if (group == 3) begin
          dec.rd = UNUSED;
          dec.s = 1'b1;
        end
        if (group == 4) dec.rn = UNUSED;
        if (group == 5) begin
          dec.rd = UNUSED;
          dec.s = 1'b1;
        end
        if (group == 5 || group == 7) dec.cond = instr[15:12];
        if (group == 5 || group == 6 || group == 7 || group == 8) dec.rm = vreg(instr[20:16]);
        if (group == 3 && !instr[3]) dec.rm = vreg(instr[20:16]);
        if (group == 8) dec.ra = vreg(instr[14:10]);
        return dec;
      end

      // Advanced SIMD, vector rows and their scalar forms
      if (instr[31]) return dec;
      scalar = (instr[30] && instr[28]);
      if (instr[28] && !scalar) return dec;
      if (instr[27:24] == 4'b1110 && instr[21] && instr[10]) group = 'h00;
      else if (instr[27:24] == 4'b1110 && instr[21] && instr[11:10] == 2'b00) group = 'h01;
      else if (instr[27:24] == 4'b1110 && instr[21:17] == 5'b10000 && instr[11:10] == 2'b10)
        group = 'h02;
      else if (instr[27:24] == 4'b1110 && instr[21:17] == 5'b11000 && instr[11:10] == 2'b10)
        group = 'h03;
      else if (instr[27:21] == 7'b1110000 && !instr[15] && instr[10]) group = 'h04;
      else if (!scalar && instr[29:24] == 6'b001110 && !instr[21] && !instr[15] &&
               instr[11:10] == 2'b00)
        group = 'h05;
      else if (!scalar && instr[29:24] == 6'b001110 && !instr[21] && !instr[15] &&
               instr[11:10] == 2'b10)
        group = 'h06;
      else if (!scalar && instr[29:24] == 6'b101110 && !instr[21] && !instr[15] && !instr[10])
        group = 'h07;
      else if (!scalar && instr[27:19] == 9'b111100000 && instr[10]) group = 'h08;
      else if (instr[27:23] == 5'b11110 && instr[22:19] != 4'b0000 && instr[10]) group = 'h09;
      else if (instr[27:24] == 4'b1111 && !instr[10]) group = 'h0a;
      if (group < 0) return dec;
      if (scalar && (group == 'h05 || group == 'h06 || group == 'h07 || group == 'h08))
        return dec;

      dec = row(instr, CLASS_SIMD, 6'(group) + (scalar ? 6'h10 : 6'h00));
      dec.imm = {32'h0, instr};
      dec.rd = vreg(instr[4:0]);
      dec.rn = vreg(instr[9:5]);
      dec.size = {1'b0, instr[23:22]};
      case (group)
        'h04: begin
          if (instr[16]) dec.size = 3'd0;
          else if (instr[17]) dec.size = 3'd1;
          else if (instr[18]) dec.size = 3'd2;
          else if (instr[19]) dec.size = 3'd3;
          else dec.size = 3'd4;
          if (!scalar && !instr[29] && (instr[14:11] == 4'b0001 || instr[14:11] == 4'b0011))
            dec.rn = gpr(instr[9:5]);
          if (!scalar && !instr[29] && (instr[14:11] == 4'b0101 || instr[14:11] == 4'b0111))
            dec.rd = gpr(instr[4:0]);
        end
        'h09: begin
          if (instr[22]) dec.size = 3'd3;
          else if (instr[21]) dec.size = 3'd2;
          else if (instr[20]) dec.size = 3'd1;
          else dec.size = 3'd0;
        end
        'h08: begin
          casez (instr[15:12])
            4'b0???: dec.size = 3'd2;
            4'b10??: dec.size = 3'd1;
            4'b110?: dec.size = 3'd2;
            4'b1110: dec.size = instr[29] ? 3'd3 : 3'd0;
            default: dec.size = instr[29] ? 3'd3 : 3'd2;
          endcase
          dec.rn = UNUSED;
        end
        'h05, 'h07: dec.size = 3'd0;
        default: ;
      endcase
      uses_rm = (group == 'h00 || group == 'h01 || group == 'h05 || group == 'h06 ||
                 group == 'h07 || group == 'h0a);
      if (uses_rm) dec.rm = vreg(instr[20:16]);
      return dec;
    endfunction

    // ========================================================================
    // Classifier
    // ========================================================================

    static function idu_dec_t decode(input logic [31:0] instr, input logic [47:0] pc);
      idu_dec_t dec;
      if (instr[28:26] == 3'b100) dec = dec_dp_imm(instr, pc);
      else if (instr[28:26] == 3'b101) dec = dec_branch(instr, pc);
      else if (instr[27:25] == 3'b101) dec = dec_dp_reg(instr);
      else if (instr[27] && !instr[25]) dec = dec_ldst(instr, pc);
      else if (instr[27:25] == 3'b111) dec = dec_fp_simd(instr);
      else dec = blank(instr);
      if (!dec.allocated) dec = blank(instr);
      return dec;
    endfunction

    // ========================================================================
    // Cracking
    // ========================================================================

    static function int uop_count(input idu_dec_t dec, input logic [1:0] crack_mode);
      if (!dec.allocated) return 1;
      return 1 + int'(dec.pair_form && crack_mode[0]) + int'(dec.writeback_form && crack_mode[1]);
    endfunction

    static function idu_dec_t access(input idu_dec_t dec, input logic [4:0] target,
                                     input logic [31:0] offset);
      idu_dec_t part;
      part = dec;
      part.opcode = {2'b00, dec.single_kind};
      part.rd = dec.vector ? vreg(target) : gpr(target);
      part.rm = UNUSED;
      part.ra = UNUSED;
      part.p = 1'b0;
      part.w = 1'b0;
      part.imm = {32'h0, offset};
      return part;
    endfunction

    static function idu_dec_t base_update(input idu_dec_t dec);
      idu_dec_t part;
      part = blank(32'h0);
      part.allocated = 1'b1;
      part.cls = CLASS_ALU;
      part.opcode = OP_ADD_IMM;
      part.rd = gpr(dec.base);
      part.rn = gpr(dec.base);
      part.imm = sext({32'h0, dec.increment}, 32);
      part.size = 3'd3;
      return part;
    endfunction

    static function void crack(input idu_dec_t dec, input logic [1:0] crack_mode,
                               output idu_dec_t parts [3], output int count);
      idu_dec_t first;
      idu_dec_t second;
      bit swap;
      count = uop_count(dec, crack_mode);
      parts[0] = dec;
      parts[1] = dec;
      parts[2] = dec;
      if (count == 1) return;
      if (dec.pair_form && crack_mode[0]) begin
        first = access(dec, dec.rt, dec.access_offset);
        second = access(dec, dec.rt2, dec.access_offset + dec.reg_bytes);
        swap = (dec.cls == CLASS_LOAD && !dec.vector && dec.rt == dec.base && dec.base != 5'd31);
        if (swap) begin
          idu_dec_t held;
          held = first;
          first = second;
          second = held;
        end
        if (dec.writeback_form && crack_mode == 2'b01) begin
          second.w = 1'b1;
          second.imm[63:32] = dec.increment;
        end
        parts[0] = first;
        parts[1] = second;
        if (count == 3) parts[2] = base_update(dec);
      end else begin
        parts[0] = dec;
        parts[0].w = 1'b0;
        parts[0].imm = {32'h0, dec.access_offset};
        parts[1] = base_update(dec);
      end
    endfunction

    // ========================================================================
    // Fusion
    // ========================================================================

    // FUSE_EN bit of the pattern that the two instructions form, or -1
    static function int pattern(input logic [31:0] first, input logic [31:0] second,
                                input idu_dec_t first_dec, input idu_dec_t second_dec);
      bit bcond;
      if (!first_dec.allocated || !second_dec.allocated) return -1;
      bcond = (second_dec.cls == CLASS_BRANCH && second_dec.opcode == 6'h02);
      if (bcond && first[4:0] == 5'd31 && first[29] &&
          (first[28:23] == 6'b100010 || first[28:24] == 5'b01011))
        return 0;
      if (bcond && first[4:0] == 5'd31 && first[30:29] == 2'b11 &&
          (first[28:23] == 6'b100100 || (first[28:24] == 5'b01010 && !first[21])))
        return 1;
      if (first[31] && first[28:24] == 5'b10000 && first[4:0] != 5'd31) begin
        if (second[31:22] == 10'b1001000100 || second[31:22] == 10'b1001000101) begin
          if (second[4:0] == first[4:0] && second[9:5] == first[4:0]) return 2;
        end
        if (second[31:22] == 10'b1111100101 && second[4:0] == first[4:0] &&
            second[9:5] == first[4:0])
          return 3;
      end
      return -1;
    endfunction

    static function idu_dec_t fuse(input logic [31:0] first, input logic [31:0] second,
                                   input idu_dec_t first_dec, input idu_dec_t second_dec,
                                   input int kind);
      idu_dec_t dec;
      dec = blank(first);
      dec.allocated = 1'b1;
      if (kind <= 1) begin
        dec.cls = CLASS_BRANCH;
        if (kind == 1) dec.opcode = (first[28:23] == 6'b100100) ? OP_TSTB_IMM : OP_TSTB_SHIFT;
        else if (first[28:23] == 6'b100010) dec.opcode = first[30] ? 6'h10 : 6'h11;
        else if (!first[21]) dec.opcode = first[30] ? 6'h12 : 6'h13;
        else dec.opcode = first[30] ? 6'h14 : 6'h15;
        dec.rn = gpr(first[9:5]);
        if (first[28:24] == 5'b01011 || first[28:24] == 5'b01010) begin
          dec.rm = gpr(first[20:16]);
          dec.imm = {8'h0, first[23:22], first[15:10], second_dec.imm[47:0]};
        end else begin
          dec.imm = {3'h0, first[22:10], second_dec.imm[47:0]};
        end
        dec.cond = second_dec.cond;
        dec.size = {2'b01, first[31]};
        dec.s = 1'b1;
      end else begin
        dec.cls = (kind == 2) ? CLASS_ALU : CLASS_LOAD;
        dec.opcode = (kind == 2) ? OP_ADRADD : {2'b10, KIND_ADRLDR};
        dec.rd = gpr(first[4:0]);
        if (kind == 2) dec.imm = first_dec.imm + second_dec.imm;
        else dec.imm = first_dec.imm + {49'h0, second[21:10], 3'b000};
        dec.size = 3'd3;
      end
      return dec;
    endfunction

    // ========================================================================
    // One bundle under one configuration
    // ========================================================================

    function idu_row expand(input idu_bundle_t bundle, input idu_cfg_t cfg);
      idu_row     result;
      idu_dec_t   dec [8];
      logic [47:0] slot_pc;
      bit         candidate [8];
      bit         fuse_first [8];
      bit         fuse_second [8];
      result = new();
      result.fused = 0;
      result.cracked = 0;

      for (int n = 0; n < 8; n++) begin
        slot_pc = bundle.pc + 48'(4 * n);
        dec[n] = decode(bundle.instr[n], slot_pc);
      end

      // pair candidates and the greedy resolver
      for (int n = 0; n < 8; n++) begin
        int kind;
        candidate[n] = 1'b0;
        if (n < 7 && bundle.slot_valid[n] && bundle.slot_valid[n+1]) begin
          kind = pattern(bundle.instr[n], bundle.instr[n+1], dec[n], dec[n+1]);
          if (kind >= 0 && cfg.fuse_en[kind]) candidate[n] = 1'b1;
        end
      end
      for (int n = 0; n < 8; n++) begin
        fuse_first[n] = candidate[n] && !(n > 0 && fuse_first[n-1]);
        fuse_second[n] = (n > 0 && fuse_first[n-1]);
      end

      // micro-ops in program order
      for (int n = 0; n < 8; n++) begin
        idu_exp_t item;
        if (!bundle.slot_valid[n] || fuse_second[n]) continue;
        item.slot = n;
        if (fuse_first[n]) begin
          idu_dec_t fused;
          int kind;
          kind = pattern(bundle.instr[n], bundle.instr[n+1], dec[n], dec[n+1]);
          fused = fuse(bundle.instr[n], bundle.instr[n+1], dec[n], dec[n+1], kind);
          item.uop = pack(fused, 0, 1);
          item.care = fused.care;
          item.index = 0;
          result.uops.push_back(item);
          result.fused++;
        end else begin
          idu_dec_t parts [3];
          int count;
          crack(dec[n], cfg.crack_mode, parts, count);
          for (int i = 0; i < count; i++) begin
            item.uop = pack(parts[i], i, count);
            item.care = dec[n].unpredictable ? '0 : parts[i].care;
            item.index = i;
            result.uops.push_back(item);
          end
          if (count > 1) result.cracked++;
        end
      end
      return result;
    endfunction

    // micro-ops of a bundle before fusion, as the fetch predecode counts them
    function int bundle_count(input idu_bundle_t bundle, input idu_cfg_t cfg);
      int total;
      total = 0;
      for (int n = 0; n < 8; n++) begin
        if (bundle.slot_valid[n]) total += uop_count(decode(bundle.instr[n], 48'h0), cfg.crack_mode);
      end
      return total;
    endfunction

  endclass

endpackage
