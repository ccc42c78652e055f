// ============================================================================
// idu_dec_update.sv
// Base update micro-op of a cracked writeback form
// ============================================================================

module idu_dec_update (
  input  logic [4:0]   base,
  input  logic [11:0]  increment,
  input  logic [1:0]   index,
  input  logic [1:0]   count,
  output logic [111:0] uop
);

  // ALU ADD_IMM, rd = rn = base, size 3, flags clear
  assign uop = {{52{increment[11]}}, increment,
                4'h0, 6'h00,
                {1'b0, base}, {1'b0, base}, 6'b011111, 6'b011111,
                4'h0, 3'd3, 3'b000,
                index, count};

endmodule
