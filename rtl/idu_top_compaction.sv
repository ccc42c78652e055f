// ============================================================================
// idu_top_compaction.sv
// Select network from 48 sources to eight rename slots
// ============================================================================

module idu_top_compaction (
  // registered select codes: rename slot, then tile
  input  logic [2:0]   select_code [8][8],

  // candidates of the eight tiles
  input  logic [111:0] cand0_uop0 [8],
  input  logic [111:0] cand0_uop1 [8],
  input  logic [111:0] cand0_uop2 [8],
  input  logic [111:0] cand1_uop0 [8],
  input  logic [111:0] cand1_uop1 [8],
  input  logic [111:0] cand1_uop2 [8],

  // next contents of the rename output register
  output logic [111:0] slot_uop [8]
);

  // Row sums, running south from tile row 0 to the rename output register
  logic [111:0] row_sum [5][8];

  for (genvar j = 0; j < 8; j++) begin : g_start
    assign row_sum[0][j] = '0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_row
    logic [2:0]   row_code [8][2];
    logic [111:0] row_source [2][6];

    for (genvar h = 0; h < 2; h++) begin : g_tile
      localparam int S = 2 * k + h;

      for (genvar j = 0; j < 8; j++) begin : g_slot
        assign row_code[j][h] = select_code[j][S];
      end

      assign row_source[h][0] = cand0_uop0[S];
      assign row_source[h][1] = cand0_uop1[S];
      assign row_source[h][2] = cand0_uop2[S];
      assign row_source[h][3] = cand1_uop0[S];
      assign row_source[h][4] = cand1_uop1[S];
      assign row_source[h][5] = cand1_uop2[S];
    end

    idu_top_compaction_row u_row (
      .select_code (row_code),
      .source      (row_source),
      .sum_in      (row_sum[k]),
      .sum_out     (row_sum[k + 1])
    );
  end

  assign slot_uop = row_sum[4];

endmodule
