// ============================================================================
// idu_top_compaction_row.sv
// Select network contribution of one tile row
// ============================================================================

module idu_top_compaction_row (
  // select codes: rename slot, then west and east tile of the row
  input  logic [2:0]   select_code [8][2],

  // cand0 uop0..2, cand1 uop0..2 of each tile
  input  logic [111:0] source [2][6],

  // sums of the rows to the north, and with this row added
  input  logic [111:0] sum_in [8],
  output logic [111:0] sum_out [8]
);

  // The row's own terms are a module of their own, so that the sum from the
  // north passes one OR in each row and not the whole tree of terms.
  logic [111:0] row_term [8];

  idu_top_compaction_terms u_terms (
    .select_code (select_code),
    .source      (source),
    .row_term    (row_term)
  );

  for (genvar j = 0; j < 8; j++) begin : g_slot
    assign sum_out[j] = sum_in[j] | row_term[j];
  end

endmodule
