// ============================================================================
// idu_top_predecode.sv
// Micro-op charge of the bundle on the fetch pins
// ============================================================================

module idu_top_predecode (
  input  logic [255:0] fetch_instr,
  input  logic [7:0]   fetch_slot_valid,
  input  logic [1:0]   crack_mode,
  output logic [6:0]   charge
);

  // ==========================================================================
  // Per-slot counts
  // ==========================================================================

  logic [1:0] slot_count [8];
  logic [7:0] three;

  for (genvar n = 0; n < 8; n++) begin : g_slot
    logic pair_form;
    logic writeback_form;
    logic pair_split;
    logic writeback_split;

    idu_crack_class u_crack_class (
      .instr          (fetch_instr[32*n +: 32]),
      .pair_form      (pair_form),
      .writeback_form (writeback_form)
    );

    assign pair_split      = pair_form & crack_mode[0];
    assign writeback_split = writeback_form & crack_mode[1];

    assign slot_count[n] = fetch_slot_valid[n] ? (2'd1 + {1'b0, pair_split} + {1'b0, writeback_split}) : 2'd0;
    assign three[n]      = fetch_slot_valid[n] & pair_split & writeback_split;
  end

  // ==========================================================================
  // Row total and charge
  // ==========================================================================

  logic [4:0] total;
  logic [3:0] three_count;

  always_comb begin
    total       = '0;
    three_count = '0;
    for (int n = 0; n < 8; n++) begin
      total       = total + {3'b000, slot_count[n]};
      three_count = three_count + {3'b000, three[n]};
    end
  end

  idu_top_charge u_charge (
    .total       (total),
    .three_count (three_count),
    .charge      (charge)
  );

endmodule
