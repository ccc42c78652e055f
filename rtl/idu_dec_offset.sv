// ============================================================================
// idu_dec_offset.sv
// PC-relative offset of an instruction for D1
// ============================================================================

module idu_dec_offset (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] instr,
  // verilator lint_on UNUSEDSIGNAL
  output logic [33:0] offset
);

  // The encoding space alone picks the field; the classifier decides in D2
  // whether the sum is used, so unallocated words may pick any field here.
  logic [20:0] adr_offset;
  logic        pcrel_space;
  logic        page_space;
  logic        branch26_space;
  logic        branch14_space;

  assign adr_offset     = {instr[23:5], instr[30:29]};
  assign pcrel_space    = (instr[28:24] == 5'b10000);
  assign page_space     = pcrel_space & instr[31];
  assign branch26_space = (instr[30:26] == 5'b00101);
  assign branch14_space = (instr[30:25] == 6'b011011);

  assign offset = page_space     ? {adr_offset[20], adr_offset, 12'h000}
                : pcrel_space    ? {{13{adr_offset[20]}}, adr_offset}
                : branch26_space ? {{6{instr[25]}}, instr[25:0], 2'b00}
                : branch14_space ? {{18{instr[18]}}, instr[18:5], 2'b00}
                : {{13{instr[23]}}, instr[23:5], 2'b00};

endmodule
