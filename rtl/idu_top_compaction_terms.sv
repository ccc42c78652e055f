// ============================================================================
// idu_top_compaction_terms.sv
// AND-OR of the twelve sources of one tile row
// ============================================================================

module idu_top_compaction_terms (
  // select codes: rename slot, then west and east tile of the row
  input  logic [2:0]   select_code [8][2],

  // cand0 uop0..2, cand1 uop0..2 of each tile
  input  logic [111:0] source [2][6],

  output logic [111:0] row_term [8]
);

  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic [111:0] tile_term [2];

    for (genvar h = 0; h < 2; h++) begin : g_tile
      logic [5:0] select;

      // code 0 selects nothing, code i + 1 selects source i
      for (genvar i = 0; i < 6; i++) begin : g_decode
        assign select[i] = (select_code[j][h] == 3'(i + 1));
      end

      assign tile_term[h] = ({112{select[0]}} & source[h][0])
                          | ({112{select[1]}} & source[h][1])
                          | ({112{select[2]}} & source[h][2])
                          | ({112{select[3]}} & source[h][3])
                          | ({112{select[4]}} & source[h][4])
                          | ({112{select[5]}} & source[h][5]);
    end

    assign row_term[j] = tile_term[0] | tile_term[1];
  end

endmodule
