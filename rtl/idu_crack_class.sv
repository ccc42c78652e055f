// ============================================================================
// idu_crack_class.sv
// Pair and writeback crack classes of one instruction
// ============================================================================

module idu_crack_class (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] instr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        pair_form,
  output logic        writeback_form
);

  logic       simd;
  logic [1:0] size;
  logic [1:0] opc;

  assign simd = instr[26];
  assign size = instr[31:30];
  assign opc  = instr[23:22];

  // load/store pair group
  logic pair_group;
  logic pair_allowed;

  assign pair_group = (instr[29:27] == 3'b101) & ~instr[25];

  // LDPSW needs L set and an indexed or offset form
  assign pair_allowed = simd ? (size != 2'b11)
                             : ((size == 2'b00) | (size == 2'b10) | ((size == 2'b01) & instr[22] & (instr[24:23] != 2'b00)));

  assign pair_form = pair_group & pair_allowed;

  // 9-bit immediate pre-index and post-index
  logic single_indexed;
  logic single_allowed;

  assign single_indexed = (instr[29:27] == 3'b111) & (instr[25:24] == 2'b00) & ~instr[21] & instr[10];

  // prefetch has no indexed form
  assign single_allowed = simd ? (~opc[1] | (size == 2'b00))
                               : (~opc[1] | ((opc == 2'b10) & (size != 2'b11)) | ((opc == 2'b11) & ~size[1]));

  assign writeback_form = (pair_form & instr[23]) | (single_indexed & single_allowed);

endmodule
