// ============================================================================
// idu_top_compaction.sv
// Select network from 48 sources to eight rename slots
// ============================================================================

module idu_top_compaction (
  // registered one-hot selects: tile, then cand0 uop0..2, cand1 uop0..2
  input  logic [5:0]   select [8][8],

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

  // One sum per tile row (slots 2k and 2k + 1), ORed down the spine to the
  // south band.
  for (genvar j = 0; j < 8; j++) begin : g_rename
    logic [111:0] contribution [4];

    for (genvar k = 0; k < 4; k++) begin : g_tile_row
      logic [111:0] tile_sum [2];

      for (genvar h = 0; h < 2; h++) begin : g_tile
        localparam int S = 2 * k + h;

        assign tile_sum[h] = ({112{select[j][S][0]}} & cand0_uop0[S])
                           | ({112{select[j][S][1]}} & cand0_uop1[S])
                           | ({112{select[j][S][2]}} & cand0_uop2[S])
                           | ({112{select[j][S][3]}} & cand1_uop0[S])
                           | ({112{select[j][S][4]}} & cand1_uop1[S])
                           | ({112{select[j][S][5]}} & cand1_uop2[S]);
      end

      assign contribution[k] = tile_sum[0] | tile_sum[1];
    end

    assign slot_uop[j] = (contribution[0] | contribution[1]) | (contribution[2] | contribution[3]);
  end

endmodule
