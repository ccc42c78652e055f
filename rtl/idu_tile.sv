// ============================================================================
// idu_tile.sv
// Decode tile for one slot
// ============================================================================

module idu_tile #(
  parameter int QUEUE_DEPTH = 8
) (
  // clock, synchronous reset from the top
  input  logic         clk,
  input  logic         rst_n,

  // slot number, tied at the top
  input  logic [2:0]   slot_index,

  // F0 broadcast from the fetch pins
  input  logic [31:0]  instr,
  input  logic         instr_valid,
  input  logic [31:0]  next_instr,
  input  logic         next_valid,
  input  logic [47:0]  bundle_pc,
  input  logic [3:0]   fuse_en,
  input  logic [1:0]   crack_mode,

  // D1 results to the resolver
  output logic         pair_cand,
  output logic [1:0]   uop_count,
  output logic         crack,

  // resolver results for the row in D3
  input  logic         fuse_first,
  input  logic         fuse_second,

  // queue head advance
  input  logic [1:0]   take_pop,
  input  logic         take_load,

  // candidates: the two oldest instructions, each with two formed
  // micro-ops and the base and increment of its base update
  output logic [111:0] cand0_uop0,
  output logic [111:0] cand0_uop1,
  output logic [4:0]   cand0_base,
  output logic [11:0]  cand0_increment,
  output logic [111:0] cand1_uop0,
  output logic [111:0] cand1_uop1,
  output logic [4:0]   cand1_base,
  output logic [11:0]  cand1_increment,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);


  // scan is stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] test_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign test_unused = {test_mode, scan_in};
  assign scan_out    = 4'h0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_n_q;
  logic reset_active;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset_active = ~reset_n_q;

  // ==========================================================================
  // F0: tile input register, this slot's part of the bundle input register
  // ==========================================================================

  logic        f0_instr_valid;
  logic        f0_next_valid;
  logic [31:0] f0_instr;
  logic [31:0] f0_next_instr;
  logic [47:0] f0_bundle_pc;
  logic [3:0]  f0_fuse_en;
  logic [1:0]  f0_crack_mode;
  logic [2:0]  f0_slot_index;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      f0_instr_valid <= 1'b0;
      f0_next_valid  <= 1'b0;
    end else begin
      f0_instr_valid <= instr_valid;
      f0_next_valid  <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    f0_instr      <= instr;
    f0_next_instr <= next_instr;
    f0_bundle_pc  <= bundle_pc;
    f0_fuse_en    <= fuse_en;
    f0_crack_mode <= crack_mode;
    f0_slot_index <= slot_index;
  end

  // ==========================================================================
  // D1: classify, count, pair candidate
  // ==========================================================================

  logic        slot_valid;
  logic        pair_valid;
  logic [47:0] slot_pc;

  assign slot_valid = f0_instr_valid;
  assign pair_valid = slot_valid & f0_next_valid;
  assign slot_pc    = f0_bundle_pc + {43'h0, f0_slot_index, 2'b00};

  logic       undefined;
  logic [3:0] uop_class;
  logic [5:0] opcode;
  logic [5:0] rd;
  logic [5:0] rn;
  logic [5:0] rm;
  logic [5:0] ra;
  logic [3:0] cond;
  logic [2:0] size;
  logic       flag_s;
  logic       flag_p;
  logic       flag_w;
  logic       post_index;
  logic [19:0] imm_select;

  idu_dec_classify u_classify (
    .instr        (f0_instr),
    .undefined    (undefined),
    .uop_class    (uop_class),
    .opcode       (opcode),
    .rd           (rd),
    .rn           (rn),
    .rm           (rm),
    .ra           (ra),
    .cond         (cond),
    .size         (size),
    .flag_s       (flag_s),
    .flag_p       (flag_p),
    .flag_w       (flag_w),
    .imm_addsub   (imm_select[0]),
    .imm_logical  (imm_select[1]),
    .imm_shift    (imm_select[2]),
    .imm_ccmp     (imm_select[3]),
    .imm_bitfield (imm_select[4]),
    .imm_extract  (imm_select[5]),
    .imm_movw     (imm_select[6]),
    .imm_movk     (imm_select[7]),
    .imm_adr      (imm_select[8]),
    .imm_adrp     (imm_select[9]),
    .imm_branch26 (imm_select[10]),
    .imm_branch19 (imm_select[11]),
    .imm_branch14 (imm_select[12]),
    .imm_literal  (imm_select[13]),
    .imm_unsigned (imm_select[14]),
    .imm_signed9  (imm_select[15]),
    .imm_pair     (imm_select[16]),
    .imm_register (imm_select[17]),
    .imm_raw      (imm_select[18]),
    .imm_system   (imm_select[19]),
    .post_index   (post_index)
  );

  // crack classes and count
  logic       pair_form;
  logic       writeback_form;
  logic       pair_split;
  logic       writeback_split;
  logic [1:0] count;
  logic       swap;

  idu_crack_class u_crack_class (
    .instr          (f0_instr),
    .pair_form      (pair_form),
    .writeback_form (writeback_form)
  );

  assign pair_split      = pair_form & f0_crack_mode[0];
  assign writeback_split = writeback_form & f0_crack_mode[1];
  assign count           = 2'd1 + {1'b0, pair_split} + {1'b0, writeback_split};

  // a general-register load pair whose Rt is its base issues the Rt2 access first
  assign swap = pair_split & f0_instr[22] & ~f0_instr[26] & (f0_instr[4:0] == f0_instr[9:5]) & (f0_instr[9:5] != 5'b11111);

  // PC-relative offset, chosen early to shorten the D2 sum
  logic [33:0] pcrel_offset;

  idu_dec_offset u_offset (
    .instr  (f0_instr),
    .offset (pcrel_offset)
  );

  // fusion candidate
  logic       pair_detected;
  logic       fuse_compare;
  logic [3:0] fused_class;
  logic [5:0] fused_opcode;

  idu_dec_pair u_pair (
    .instr           (f0_instr),
    .next_instr      (f0_next_instr),
    .instr_undefined (undefined),
    .pair_valid      (pair_valid),
    .fuse_en         (f0_fuse_en),
    .pair_cand       (pair_detected),
    .fuse_compare    (fuse_compare),
    .fused_class     (fused_class),
    .fused_opcode    (fused_opcode)
  );

  // ==========================================================================
  // D1 register
  // ==========================================================================

  logic        d1_valid;
  logic [31:0] d1_instr;
  logic [18:0] d1_next_fields;
  logic [3:0]  d1_next_cond;
  logic [47:0] d1_pc;
  logic [33:0] d1_pcrel_offset;
  logic [3:0]  d1_class;
  logic [5:0]  d1_opcode;
  logic [5:0]  d1_rd;
  logic [5:0]  d1_rn;
  logic [5:0]  d1_rm;
  logic [5:0]  d1_ra;
  logic [3:0]  d1_cond;
  logic [2:0]  d1_size;
  logic        d1_flag_s;
  logic        d1_flag_p;
  logic        d1_flag_w;
  logic        d1_post_index;
  logic [19:0] d1_imm_select;
  logic [1:0]  d1_count;
  logic        d1_pair_split;
  logic        d1_writeback_split;
  logic        d1_writeback_form;
  logic        d1_swap;
  logic        d1_fuse_compare;
  logic [3:0]  d1_fused_class;
  logic [5:0]  d1_fused_opcode;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      d1_valid  <= 1'b0;
      pair_cand <= 1'b0;
      uop_count <= 2'd0;
      crack     <= 1'b0;
    end else begin
      d1_valid  <= slot_valid;
      pair_cand <= pair_detected;
      uop_count <= slot_valid ? count : 2'd0;
      crack     <= slot_valid & (pair_split | writeback_split);
    end
  end

  always_ff @(posedge clk) begin
    d1_instr           <= f0_instr;
    d1_next_fields     <= f0_next_instr[23:5];
    d1_next_cond       <= f0_next_instr[3:0];
    d1_pc              <= slot_pc;
    d1_pcrel_offset    <= pcrel_offset;
    d1_class           <= uop_class;
    d1_opcode          <= opcode;
    d1_rd              <= rd;
    d1_rn              <= rn;
    d1_rm              <= rm;
    d1_ra              <= ra;
    d1_cond            <= cond;
    d1_size            <= size;
    d1_flag_s          <= flag_s;
    d1_flag_p          <= flag_p;
    d1_flag_w          <= flag_w;
    d1_post_index      <= post_index;
    d1_imm_select      <= imm_select;
    d1_count           <= count;
    d1_pair_split      <= pair_split;
    d1_writeback_split <= writeback_split;
    d1_writeback_form  <= writeback_form;
    d1_swap            <= swap;
    d1_fuse_compare    <= fuse_compare;
    d1_fused_class     <= fused_class;
    d1_fused_opcode    <= fused_opcode;
  end

  // ==========================================================================
  // D2: immediates and micro-ops
  // ==========================================================================

  logic [63:0] plain_imm;
  logic [63:0] fused_imm;
  logic [31:0] access_offset;
  logic [31:0] second_offset;
  logic [31:0] increment;

  idu_dec_immediate u_immediate (
    .instr         (d1_instr),
    .next_fields   (d1_next_fields),
    .pc            (d1_pc),
    .pcrel_offset  (d1_pcrel_offset),
    .size          (d1_size),
    .flag_w        (d1_flag_w),
    .post_index    (d1_post_index),
    .fuse_compare  (d1_fuse_compare),
    .fuse_add      (d1_fused_class == 4'h0),
    .imm_addsub    (d1_imm_select[0]),
    .imm_logical   (d1_imm_select[1]),
    .imm_shift     (d1_imm_select[2]),
    .imm_ccmp      (d1_imm_select[3]),
    .imm_bitfield  (d1_imm_select[4]),
    .imm_extract   (d1_imm_select[5]),
    .imm_movw      (d1_imm_select[6]),
    .imm_movk      (d1_imm_select[7]),
    .imm_adr       (d1_imm_select[8]),
    .imm_adrp      (d1_imm_select[9]),
    .imm_branch26  (d1_imm_select[10]),
    .imm_branch19  (d1_imm_select[11]),
    .imm_branch14  (d1_imm_select[12]),
    .imm_literal   (d1_imm_select[13]),
    .imm_unsigned  (d1_imm_select[14]),
    .imm_signed9   (d1_imm_select[15]),
    .imm_pair      (d1_imm_select[16]),
    .imm_register  (d1_imm_select[17]),
    .imm_raw       (d1_imm_select[18]),
    .imm_system    (d1_imm_select[19]),
    .plain_imm     (plain_imm),
    .fused_imm     (fused_imm),
    .access_offset (access_offset),
    .second_offset (second_offset),
    .increment     (increment)
  );

  logic [111:0] uop_a;
  logic [111:0] uop_b;

  idu_dec_form u_form (
    .uop_class       (d1_class),
    .opcode          (d1_opcode),
    .rd              (d1_rd),
    .rn              (d1_rn),
    .rm              (d1_rm),
    .ra              (d1_ra),
    .cond            (d1_cond),
    .size            (d1_size),
    .flag_s          (d1_flag_s),
    .flag_p          (d1_flag_p),
    .flag_w          (d1_flag_w),
    .plain_imm       (plain_imm),
    .fuse_compare    (d1_fuse_compare),
    .fused_class     (d1_fused_class),
    .fused_opcode    (d1_fused_opcode),
    .next_cond       (d1_next_cond),
    .fused_imm       (fused_imm),
    .count           (d1_count),
    .pair_split      (d1_pair_split),
    .writeback_split (d1_writeback_split),
    .writeback_form  (d1_writeback_form),
    .swap            (d1_swap),
    .access_offset   (access_offset),
    .second_offset   (second_offset),
    .increment       (increment),
    .uop_a           (uop_a),
    .uop_b           (uop_b)
  );

  // ==========================================================================
  // D2 register
  // ==========================================================================

  logic         d2_valid;
  logic [111:0] d2_uop_a;
  logic [111:0] d2_uop_b;
  logic [4:0]   d2_base;
  logic [11:0]  d2_increment;

  always_ff @(posedge clk) begin
    if (reset_active) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_uop_a     <= uop_a;
    d2_uop_b     <= uop_b;
    d2_base      <= d1_rn[4:0];
    d2_increment <= increment[11:0];
  end

  // ==========================================================================
  // D3: queue write
  // ==========================================================================

  // One entry holds the whole group. A fused first slot keeps the fused form
  // in place of its plain micro-op, and a fused second slot writes nothing.
  logic         write_valid;
  logic [111:0] write_uop0;

  assign write_valid = d2_valid & ~fuse_second;
  assign write_uop0  = fuse_first ? d2_uop_b : d2_uop_a;

  idu_uop_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_uop0      (write_uop0),
    .write_uop1      (d2_uop_b),
    .write_base      (d2_base),
    .write_increment (d2_increment),
    .take_pop        (take_pop),
    .take_load       (take_load),
    .cand0_uop0      (cand0_uop0),
    .cand0_uop1      (cand0_uop1),
    .cand0_base      (cand0_base),
    .cand0_increment (cand0_increment),
    .cand1_uop0      (cand1_uop0),
    .cand1_uop1      (cand1_uop1),
    .cand1_base      (cand1_base),
    .cand1_increment (cand1_increment)
  );

endmodule
