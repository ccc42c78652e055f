// ============================================================================
// idu_top_flow.sv
// Admission and charged backlog
// ============================================================================

module idu_top_flow (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       config_loaded,
  input  logic       config_update,

  // fetch side
  input  logic       fetch_valid,
  input  logic [1:0] pin_count [8],
  input  logic [3:0] pin_valid_count,
  input  logic [4:0] pin_split_count,
  input  logic [2:0] pin_fused_count,
  output logic       fetch_ready,

  // R register
  input  logic [4:0] r_total,
  input  logic [4:0] r_charge,
  input  logic [7:0] fuse_first,
  input  logic [7:0] r_crack,

  // this cycle's take, take_load last
  input  logic       take_load,
  input  logic [5:0] take_release,

  // row written to the queues at this edge
  output logic       write_row,

  // counter increments for the row written this cycle
  output logic [2:0] fused_increment,
  output logic [3:0] cracked_increment
);

  logic capture;

  assign capture   = fetch_valid & fetch_ready;
  assign write_row = (r_total != 5'd0);

  // ==========================================================================
  // Charged backlog of the queues
  // ==========================================================================

  logic [6:0] backlog;
  logic [6:0] backlog_written;

  assign backlog_written = backlog + (write_row ? {2'b00, r_charge} : 7'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      backlog <= '0;
    end else if (take_load) begin
      backlog <= backlog_written - {1'b0, take_release};
    end else begin
      backlog <= backlog_written;
    end
  end

  // ==========================================================================
  // Charges of the rows in F0 and D1
  // ==========================================================================

  // F0 keeps the bundle's slot counts, so the fetch pins meet no adder on
  // their way to a register. Its charge is formed from them a cycle later,
  // and enters the admission last.
  logic [1:0] f0_count [8];
  logic [4:0] f0_total;
  logic [4:0] f0_charge;
  logic [4:0] d1_charge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 8; n++) begin
        f0_count[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 8; n++) begin
        f0_count[n] <= capture ? pin_count[n] : 2'd0;
      end
    end
  end

  always_comb begin
    f0_total = '0;
    for (int n = 0; n < 8; n++) begin
      f0_total = f0_total + {3'b000, f0_count[n]};
    end
  end

  idu_top_charge u_f0_charge (
    .total  (f0_total),
    .charge (f0_charge)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d1_charge <= '0;
    end else begin
      d1_charge <= f0_charge;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // fetch_ready loaded at edge e-1 allows a transfer at edge e. After edge
  // e-1 the rows ahead of that bundle are the queues with the R row written
  // at e-1, the D1 row, the F0 row and the bundle captured at e-1, which can
  // first leave at edges e, e+1, e+2 and e+3. No take at edge e is counted,
  // because it is decided before the bundle's latency starts. Draining eight
  // charged positions per edge from e+1, the bundle is admitted when every
  // row that can first leave at or after edge k, itself included, holds at
  // most 8 * (e + 9 - k) positions: 40 from e+4, 48 from e+3, 56 from e+2
  // and 64 from e+1, which also bounds every row present.
  logic signed [8:0] queue_value;
  logic signed [8:0] release_value;
  logic signed [8:0] r_value;
  logic signed [8:0] d1_value;
  logic signed [8:0] f0_value;

  assign queue_value   = $signed({2'b00, backlog});
  assign release_value = $signed({3'b000, take_release});
  assign r_value       = $signed({4'b0000, r_charge});
  assign d1_value      = $signed({4'b0000, d1_charge});
  assign f0_value      = $signed({4'b0000, f0_charge});

  function automatic logic signed [8:0] smaller(input logic signed [8:0] a, input logic signed [8:0] b);
    return (a < b) ? a : b;
  endfunction

  // The F0 row's charge is formed from its slot counts in this cycle, so
  // every bound is written as a part from registers less that charge.
  // queue_taken counts the take at edge e-1, whose outcome comes last.
  logic signed [8:0] queue_kept;
  logic signed [8:0] queue_taken;

  assign queue_kept  = queue_value + r_value;
  assign queue_taken = queue_kept - release_value;

  // Refused or absent bundle: its own charge behind F0, D1 and the queues.
  logic signed [8:0] own_kept;
  logic signed [8:0] own_taken;

  assign own_kept  = smaller(9'sd40, smaller(9'sd56, 9'sd64 - queue_kept - d1_value) - f0_value);
  assign own_taken = smaller(9'sd40, smaller(9'sd56, 9'sd64 - queue_taken - d1_value) - f0_value);

  // Captured bundle: its charge with the next bundle, unknown, at 24 behind it.
  logic signed [8:0] captured_kept;
  logic signed [8:0] captured_taken;

  assign captured_kept  = smaller(9'sd24, smaller(9'sd32, 9'sd40 - queue_kept - d1_value) - f0_value);
  assign captured_taken = smaller(9'sd24, smaller(9'sd32, 9'sd40 - queue_taken - d1_value) - f0_value);

  // The pins' charge is max(8, n + c - f), or 0 without a valid slot, where
  // f counts the pairs that surely fuse. The valid count n is early, so each
  // limit is lowered by it before the late counts meet it.
  logic signed [8:0] valid_value;
  logic signed [8:0] split_value;

  assign valid_value = $signed({5'b00000, pin_valid_count});
  assign split_value = $signed({4'b0000, pin_split_count}) - $signed({6'b000000, pin_fused_count});

  function automatic logic pins_fit(input logic signed [8:0] limit,
                                    input logic              none_valid,
                                    input logic signed [8:0] valid,
                                    input logic signed [8:0] split);
    if (none_valid) begin
      return limit >= 9'sd0;
    end
    return (limit >= 9'sd8) & (split <= limit - valid);
  endfunction

  logic none_valid;
  logic fits_kept;
  logic fits_taken;

  assign none_valid = (pin_valid_count == 4'd0);

  always_comb begin
    if (capture) begin
      fits_kept  = pins_fit(captured_kept, none_valid, valid_value, split_value);
      fits_taken = pins_fit(captured_taken, none_valid, valid_value, split_value);
    end else if (fetch_valid) begin
      fits_kept  = pins_fit(own_kept, none_valid, valid_value, split_value);
      fits_taken = pins_fit(own_taken, none_valid, valid_value, split_value);
    end else begin
      fits_kept  = (own_kept >= 9'sd24);
      fits_taken = (own_taken >= 9'sd24);
    end
  end

  logic ready_kept;
  logic ready_taken;

  assign ready_kept  = config_loaded & ~config_update & fits_kept;
  assign ready_taken = config_loaded & ~config_update & fits_taken;

  // Both outcomes are stored and a flop of take_load picks one after them,
  // so rename_ready meets no logic on its way to this endpoint. The output
  // budget absorbs the multiplexer.
  logic took;
  logic ready_if_kept;
  logic ready_if_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      took           <= 1'b0;
      ready_if_kept  <= 1'b0;
      ready_if_taken <= 1'b0;
    end else begin
      took           <= take_load;
      ready_if_kept  <= ready_kept;
      ready_if_taken <= ready_taken;
    end
  end

  assign fetch_ready = took ? ready_if_taken : ready_if_kept;

  // ==========================================================================
  // Counter increments
  // ==========================================================================

  always_comb begin
    fused_increment   = '0;
    cracked_increment = '0;
    for (int s = 0; s < 8; s++) begin
      fused_increment   = fused_increment + {2'b00, fuse_first[s]};
      cracked_increment = cracked_increment + {3'b000, r_crack[s]};
    end
  end

endmodule
