// ============================================================================
// idu_tile.sv
// Decode tile for one slot
// ============================================================================

module idu_tile #(
  parameter int QUEUE_DEPTH = 6
) (
  // clock, synchronous reset from the top
  input  logic         clk,
  input  logic         rst_n,

  // slot number, tied at the top
  input  logic [2:0]   slot_index,

  // F1 broadcast
  input  logic         row_valid,
  input  logic [31:0]  instr,
  input  logic         instr_valid,
  input  logic [31:0]  next_instr,
  input  logic         next_valid,
  input  logic [47:0]  bundle_pc,
  input  logic [3:0]   fuse_en,
  input  logic [1:0]   crack_mode,

  // pipeline hold
  input  logic         decode_hold,

  // D1 results to the resolver
  output logic         pair_cand,
  output logic [1:0]   uop_count,
  output logic         crack,

  // resolver results for the row in D3
  input  logic         fuse_first,
  input  logic         fuse_second,
  input  logic [3:0]   row_tag,

  // queue head advance
  input  logic [1:0]   take_count,
  input  logic         take_load,

  // candidates
  output logic         cand0_valid,
  output logic [3:0]   cand0_tag,
  output logic         cand0_last,
  output logic [111:0] cand0_uop,
  output logic         cand1_valid,
  output logic [3:0]   cand1_tag,
  output logic         cand1_last,
  output logic [111:0] cand1_uop,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
