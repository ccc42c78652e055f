// ============================================================================
// idu_top_resolver.sv
// Fusion resolver and R register
// ============================================================================

module idu_top_resolver (
  input  logic       clk,
  input  logic       reset_n,

  // D1 results of the eight tiles
  input  logic [7:0] pair_cand,
  input  logic [1:0] uop_count [8],
  input  logic [7:0] crack,

  // R register, the row in D3
  output logic [7:0] fuse_first,
  output logic [7:0] fuse_second,
  output logic [1:0] r_count [8],
  output logic [4:0] r_start [8],
  output logic [4:0] r_total,
  output logic [7:0] r_crack,
  output logic [4:0] r_charge
);

  // ==========================================================================
  // Greedy pairing from slot 0
  // ==========================================================================

  logic [7:0] first;
  logic [7:0] second;

  always_comb begin
    logic taken;

    taken = 1'b0;
    for (int n = 0; n < 8; n++) begin
      first[n] = pair_cand[n] & ~taken;
      taken    = first[n];
    end
  end

  assign second = {first[6:0], 1'b0};

  // ==========================================================================
  // Counts after fusion
  // ==========================================================================

  logic [1:0] d1_count [8];
  logic [4:0] start [8];
  logic [4:0] total;
  logic [4:0] charge;

  always_comb begin
    total = '0;
    for (int n = 0; n < 8; n++) begin
      d1_count[n] = second[n] ? 2'd0 : uop_count[n];
      start[n]    = total;
      total       = total + {3'b000, d1_count[n]};
    end
  end

  idu_top_charge u_charge (
    .total  (total),
    .charge (charge)
  );

  // ==========================================================================
  // R register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fuse_first  <= '0;
      fuse_second <= '0;
      r_crack     <= '0;
      r_total     <= '0;
      r_charge    <= '0;
      for (int n = 0; n < 8; n++) begin
        r_count[n] <= '0;
        r_start[n] <= '0;
      end
    end else begin
      fuse_first  <= first;
      fuse_second <= second;
      r_crack     <= crack & ~second;
      r_total     <= total;
      r_charge    <= charge;
      for (int n = 0; n < 8; n++) begin
        r_count[n] <= d1_count[n];
        r_start[n] <= start[n];
      end
    end
  end

endmodule
