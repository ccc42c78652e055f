// ============================================================================
// idu_top_predecode.sv
// Micro-op counts of the bundle on the fetch pins
// ============================================================================

module idu_top_predecode (
  input  logic [255:0] fetch_instr,
  input  logic [7:0]   fetch_slot_valid,
  input  logic [1:0]   crack_mode,
  input  logic [3:0]   fuse_en,

  // per slot, a surely fused second slot counted as none
  output logic [1:0]   slot_count [8],

  // row sums of the bundle on the pins, whether captured or not
  output logic [3:0]   valid_count,   // valid slots, 0 to 8
  output logic [4:0]   split_count,   // micro-ops added by cracks, 0 to 16
  output logic [2:0]   fused_count    // pairs that surely fuse, 0 to 4
);

  // ==========================================================================
  // Per-slot crack classes
  // ==========================================================================

  logic [7:0] pair_split;
  logic [7:0] writeback_split;

  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic pair_form;
    logic writeback_form;

    idu_crack_class u_crack_class (
      .instr          (fetch_instr[32*n +: 32]),
      .pair_form      (pair_form),
      .writeback_form (writeback_form)
    );

    assign pair_split[n]      = fetch_slot_valid[n] & pair_form & crack_mode[0];
    assign writeback_split[n] = fetch_slot_valid[n] & writeback_form & crack_mode[1];

  end

  // ==========================================================================
  // Pairs that surely fuse
  // ==========================================================================

  // A pair candidate in an even slot always costs the row one micro-op: it
  // fuses, or its first slot is the second of a pair that does. Only
  // candidates whose decode needs no full classifier are counted here, so
  // the count never exceeds the fusions of the row.
  logic [7:0] fused_second;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [31:0] first;
    logic [31:0] second;
    logic        both_valid;
    logic        sf;
    logic        zero_destination;
    logic        compare_first;
    logic        test_first;
    logic        adrp_first;
    logic        branch_second;
    logic        add_second;
    logic        load_second;
    logic        certain;

    assign first      = fetch_instr[64*k +: 32];
    assign second     = fetch_instr[64*k+32 +: 32];
    assign both_valid = fetch_slot_valid[2*k] & fetch_slot_valid[2*k+1];
    assign sf         = first[31];

    assign zero_destination = (first[4:0] == 5'b11111);

    assign compare_first = zero_destination & first[29]
                         & ((first[28:23] == 6'b100010)
                          | ((first[28:24] == 5'b01011) & ~first[21] & (first[23:22] != 2'b11) & (sf | ~first[15]))
                          | ((first[28:24] == 5'b01011) & first[21] & (first[23:22] == 2'b00) & (first[12:10] <= 3'd4)));
    assign test_first    = zero_destination & (first[30:29] == 2'b11) & (first[28:24] == 5'b01010) & ~first[21]
                         & (sf | ~first[15]);
    assign adrp_first    = first[31] & (first[28:24] == 5'b10000) & ~zero_destination;

    assign branch_second = (second[31:24] == 8'b01010100) & ~second[4];
    assign add_second    = (second[31:23] == 9'b100100010) & (second[4:0] == first[4:0]) & (second[9:5] == first[4:0]);
    assign load_second   = (second[31:22] == 10'b1111100101) & (second[4:0] == first[4:0]) & (second[9:5] == first[4:0]);

    assign certain = both_valid & ((compare_first & branch_second & fuse_en[0])
                                 | (test_first & branch_second & fuse_en[1])
                                 | (adrp_first & add_second & fuse_en[2])
                                 | (adrp_first & load_second & fuse_en[3]));

    assign fused_second[2*k]   = 1'b0;
    assign fused_second[2*k+1] = certain;
  end

  for (genvar n = 0; n < 8; n++) begin : g_count
    assign slot_count[n] = fused_second[n] ? 2'd0
                         : ({1'b0, fetch_slot_valid[n]} + {1'b0, pair_split[n]} + {1'b0, writeback_split[n]});
  end

  // ==========================================================================
  // Row sums
  // ==========================================================================

  // The valid count needs no instruction bits, so it is ready early and the
  // late crack sums meet it only in the final compare. fetch_valid enters
  // after the compare, in the admission logic.
  always_comb begin
    valid_count = '0;
    split_count = '0;
    fused_count = '0;
    for (int n = 0; n < 8; n++) begin
      valid_count = valid_count + {3'b000, fetch_slot_valid[n]};
      split_count = split_count + {4'b0000, pair_split[n]} + {4'b0000, writeback_split[n]};
      fused_count = fused_count + {2'b00, fused_second[n]};
    end
  end

endmodule
