// ============================================================================
// idu_dec_form.sv
// Plain, fused and cracked micro-ops for the D2 register
// ============================================================================

module idu_dec_form (
  // decoded instruction
  input  logic [3:0]   uop_class,
  input  logic [5:0]   opcode,
  input  logic [5:0]   rd,
  input  logic [5:0]   rn,
  input  logic [5:0]   rm,
  input  logic [5:0]   ra,
  input  logic [3:0]   cond,
  input  logic [2:0]   size,
  input  logic         flag_s,
  input  logic         flag_p,
  input  logic         flag_w,
  input  logic [63:0]  plain_imm,

  // fused pair
  input  logic         fuse_compare,
  input  logic [3:0]   fused_class,
  input  logic [5:0]   fused_opcode,
  input  logic [3:0]   next_cond,
  input  logic [63:0]  fused_imm,

  // crack
  input  logic [1:0]   count,
  input  logic         pair_split,
  input  logic         writeback_split,
  input  logic         writeback_form,
  input  logic         swap,
  input  logic [31:0]  access_offset,
  input  logic [31:0]  second_offset,
  input  logic [31:0]  increment,

  output logic [111:0] uop_a,
  output logic [111:0] uop_b
);

  localparam logic [5:0] UNUSED = 6'b011111;

  // plain and fused
  logic [111:0] plain_uop;
  logic [111:0] fused_uop;

  assign plain_uop = {plain_imm, uop_class, opcode, rd, rn, rm, ra, cond, size, flag_w, flag_p, flag_s, 2'd0, 2'd1};

  assign fused_uop = {fused_imm, fused_class, fused_opcode,
                      fuse_compare ? UNUSED : rd, rn, rm, ra,
                      fuse_compare ? next_cond : 4'h0,
                      size, 2'b00, fuse_compare, 2'd0, 2'd1};

  // split pair: the writeback stays on the last access when only pairs split
  logic         keep_writeback;
  logic [31:0]  last_increment;
  logic [5:0]   first_register;
  logic [5:0]   second_register;
  logic [31:0]  first_offset;
  logic [31:0]  last_offset;
  logic [111:0] first_access;
  logic [111:0] second_access;

  assign keep_writeback  = writeback_form & ~writeback_split;
  assign last_increment  = keep_writeback ? increment : 32'h0000_0000;
  assign first_register  = swap ? ra : rd;
  assign second_register = swap ? rd : ra;
  assign first_offset    = swap ? second_offset : access_offset;
  assign last_offset     = swap ? access_offset : second_offset;

  assign first_access  = {32'h0000_0000, first_offset, uop_class, opcode, first_register, rn, UNUSED, UNUSED,
                          4'h0, size, 3'b000, 2'd0, count};
  assign second_access = {last_increment, last_offset, uop_class, opcode, second_register, rn, UNUSED, UNUSED,
                          4'h0, size, keep_writeback, 2'b00, 2'd1, count};

  // writeback split alone: the access, then the base update
  logic [111:0] indexed_access;
  logic [111:0] base_update;

  assign indexed_access = {32'h0000_0000, access_offset, uop_class, opcode, rd, rn, rm, ra, cond, size,
                           1'b0, flag_p, flag_s, 2'd0, count};

  idu_dec_update u_update (
    .base      (rn[4:0]),
    .increment (increment[11:0]),
    .index     (2'd1),
    .count     (count),
    .uop       (base_update)
  );

  assign uop_a = pair_split      ? first_access
               : writeback_split ? indexed_access
               : plain_uop;

  assign uop_b = pair_split      ? second_access
               : writeback_split ? base_update
               : fused_uop;

endmodule
