// ============================================================================
// idu_dec_bitmask.sv
// Bitmask immediate of the logical instructions
// ============================================================================

module idu_dec_bitmask (
  input  logic        sf,
  input  logic        wide_n,
  input  logic [5:0]  immr,
  input  logic [5:0]  imms,
  output logic [63:0] mask
);

  // element size as a mask of the index bits inside one element
  logic [5:0] length_bits;
  logic [5:0] levels;

  assign length_bits = {wide_n, ~imms[5:1]};

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_levels
    assign levels[bit_index] = |length_bits[5:bit_index];
  end

  // replicated run of ones, bit i set when its index in the element is at most S
  logic [5:0]  run_end;
  logic [63:0] replicated;

  assign run_end = imms & levels;

  assign replicated[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 64; bit_index++) begin : g_run
    localparam logic [5:0] POSITION = 6'(bit_index);
    assign replicated[bit_index] = ((POSITION & levels) <= run_end);
  end

  // rotating the replicated pattern equals replicating the rotated element
  logic [5:0]  rotation;
  logic [63:0] rotated;

  assign rotation = immr & levels;
  assign rotated  = (replicated >> rotation) | (replicated << (7'd64 - {1'b0, rotation}));

  assign mask = sf ? rotated : {32'h0, rotated[31:0]};

endmodule
