// ============================================================================
// idu_top_predecode.sv
// Micro-op counts of the bundle on the fetch pins
// ============================================================================

module idu_top_predecode (
  input  logic [255:0] fetch_instr,
  input  logic [7:0]   fetch_slot_valid,
  input  logic         capture,
  input  logic [1:0]   crack_mode,

  // per slot, zero when nothing is captured
  output logic [1:0]   slot_count [8],

  // row sums of the bundle on the pins, whether captured or not
  output logic [3:0]   valid_count,   // valid slots, 0 to 8
  output logic [4:0]   split_count,   // micro-ops added by cracks, 0 to 16
  output logic [3:0]   three_count    // three-micro-op cracks, 0 to 8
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

    assign slot_count[n] = capture ? ({1'b0, fetch_slot_valid[n]} + {1'b0, pair_split[n]} + {1'b0, writeback_split[n]}) : 2'd0;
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
    three_count = '0;
    for (int n = 0; n < 8; n++) begin
      valid_count = valid_count + {3'b000, fetch_slot_valid[n]};
      split_count = split_count + {4'b0000, pair_split[n]} + {4'b0000, writeback_split[n]};
      three_count = three_count + {3'b000, pair_split[n] & writeback_split[n]};
    end
  end

endmodule
