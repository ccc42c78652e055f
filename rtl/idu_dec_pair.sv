// ============================================================================
// idu_dec_pair.sv
// Fusion pair detector for slot n and slot n+1
// ============================================================================

module idu_dec_pair (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] instr,
  input  logic [31:0] next_instr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        instr_undefined,
  input  logic        pair_valid,
  input  logic [3:0]  fuse_en,
  output logic        pair_cand,
  output logic        fuse_compare,
  output logic [3:0]  fused_class,
  output logic [5:0]  fused_opcode
);

  // first instruction
  logic zero_destination;
  logic addsub_imm;
  logic addsub_shift;
  logic addsub_ext;
  logic logical_imm;
  logic logical_shift;
  logic compare_first;
  logic test_first;
  logic adrp_first;

  assign zero_destination = (instr[4:0] == 5'b11111);
  assign addsub_imm       = (instr[28:23] == 6'b100010);
  assign addsub_shift     = (instr[28:24] == 5'b01011) & ~instr[21];
  assign addsub_ext       = (instr[28:24] == 5'b01011) & instr[21];
  assign logical_imm      = (instr[28:23] == 6'b100100);
  assign logical_shift    = (instr[28:24] == 5'b01010) & ~instr[21];

  assign compare_first = ~instr_undefined & zero_destination & instr[29] & (addsub_imm | addsub_shift | addsub_ext);
  assign test_first    = ~instr_undefined & zero_destination & (instr[30:29] == 2'b11) & (logical_imm | logical_shift);
  assign adrp_first    = instr[31] & (instr[28:24] == 5'b10000) & ~zero_destination;

  // second instruction
  logic branch_second;
  logic add_second;
  logic load_second;

  assign branch_second = (next_instr[31:24] == 8'b01010100) & ~next_instr[4];
  assign add_second    = (next_instr[31:23] == 9'b100100010) & (next_instr[4:0] == instr[4:0]) & (next_instr[9:5] == instr[4:0]);
  assign load_second   = (next_instr[31:22] == 10'b1111100101) & (next_instr[4:0] == instr[4:0]) & (next_instr[9:5] == instr[4:0]);

  // patterns under their enables
  logic compare_pair;
  logic test_pair;
  logic add_pair;
  logic load_pair;

  assign compare_pair = compare_first & branch_second & fuse_en[0];
  assign test_pair    = test_first & branch_second & fuse_en[1];
  assign add_pair     = adrp_first & add_second & fuse_en[2];
  assign load_pair    = adrp_first & load_second & fuse_en[3];

  assign pair_cand    = pair_valid & (compare_pair | test_pair | add_pair | load_pair);
  assign fuse_compare = compare_first | test_first;

  // CMPB_IMM 0x10 to TSTB_SHIFT 0x17
  logic [5:0] compare_opcode;

  assign compare_opcode = test_first  ? {5'b01011, ~instr[28]}
                        : addsub_imm  ? {5'b01000, ~instr[30]}
                        : addsub_ext  ? {5'b01010, ~instr[30]}
                        : {5'b01001, ~instr[30]};

  assign fused_class  = fuse_compare ? 4'h2 : (add_second ? 4'h0 : 4'h3);
  assign fused_opcode = fuse_compare ? compare_opcode : (add_second ? 6'h33 : 6'h2C);

endmodule
