// ============================================================================
// idu_top_flow.sv
// Admission, decode hold and occupancy mirror
// ============================================================================

module idu_top_flow #(
  parameter int QUEUE_DEPTH = 8
) (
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
  output logic       capture,

  // R register and the resolved D1 row
  input  logic [1:0] r_count [8],
  input  logic [4:0] r_total,
  input  logic [4:0] r_charge,
  input  logic [7:0] fuse_first,
  input  logic [7:0] r_crack,
  input  logic [1:0] d1_count [8],

  // this cycle's take, take_load last
  input  logic       take_load,
  input  logic [1:0] take_pop [8],
  input  logic [5:0] take_release,

  // state seen by the tiles and the window
  output logic       decode_hold,
  output logic       write_row,

  // counter increments for the row written this cycle
  output logic [2:0] fused_increment,
  output logic [3:0] cracked_increment
);

  localparam logic [3:0] DEPTH = 4'(QUEUE_DEPTH);

  assign capture   = fetch_valid & fetch_ready;
  assign write_row = ~decode_hold & (r_total != 5'd0);

  // ==========================================================================
  // Occupancy mirror and decode hold
  // ==========================================================================

  // The row in D3 next cycle is the R row while the hold stays, otherwise
  // the D1 row. Each of its slots with an instruction needs a free entry.
  logic [3:0] occupancy [8];
  logic [3:0] occupancy_kept [8];
  logic [3:0] occupancy_taken [8];
  logic [7:0] full_kept;
  logic [7:0] full_taken;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [3:0] written;
    logic       entering;

    assign written  = occupancy[s] + {3'b000, write_row & (r_count[s] != 2'd0)};
    assign entering = decode_hold ? (r_count[s] != 2'd0) : (d1_count[s] != 2'd0);

    assign occupancy_kept[s]  = written;
    assign occupancy_taken[s] = written - {2'b00, take_pop[s]};
    assign full_kept[s]       = entering & (occupancy_kept[s] == DEPTH);
    assign full_taken[s]      = entering & (occupancy_taken[s] == DEPTH);
  end

  logic hold_kept;
  logic hold_taken;

  assign hold_kept  = |full_kept;
  assign hold_taken = |full_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_hold <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        occupancy[s] <= '0;
      end
    end else if (take_load) begin
      decode_hold <= hold_taken;
      occupancy   <= occupancy_taken;
    end else begin
      decode_hold <= hold_kept;
      occupancy   <= occupancy_kept;
    end
  end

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
  // Charges of the rows in F0, F1 and D1
  // ==========================================================================

  // F0 keeps the bundle's slot counts, so the fetch pins meet no adder on
  // their way to a register. Its charge is formed from them a cycle later,
  // and enters the admission last.
  logic [1:0] f0_count [8];
  logic [4:0] f0_total;
  logic [4:0] f0_charge;
  logic [4:0] f1_charge;
  logic [4:0] d1_charge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 8; n++) begin
        f0_count[n] <= '0;
      end
    end else if (!decode_hold) begin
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
      f1_charge <= '0;
      d1_charge <= '0;
    end else if (!decode_hold) begin
      f1_charge <= f0_charge;
      d1_charge <= f1_charge;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  // The next bundle may first leave four edges after the rows now in D1, F1
  // and F0 and the bundle captured at this edge, or, under a hold, after the
  // rows now in R, D1, F1 and F0. Each row ahead is drained at eight charged
  // positions per edge from the edge at which it could first leave, and the
  // bundle is admitted when the backlog it finds plus its own charge is at
  // most 32. Each limit below is the largest own charge, or with a capture
  // the largest charge of the captured bundle, that every term allows.
  logic signed [8:0] queue_value;
  logic signed [8:0] release_value;
  logic signed [8:0] r_value;
  logic signed [8:0] d1_value;
  logic signed [8:0] f1_value;
  logic signed [8:0] f0_value;

  assign queue_value   = $signed({2'b00, backlog});
  assign release_value = $signed({3'b000, take_release});
  assign r_value       = $signed({4'b0000, r_charge});
  assign d1_value      = $signed({4'b0000, d1_charge});
  assign f1_value      = $signed({4'b0000, f1_charge});
  assign f0_value      = $signed({4'b0000, f0_charge});

  function automatic logic signed [8:0] smaller(input logic signed [8:0] a, input logic signed [8:0] b);
    return (a < b) ? a : b;
  endfunction

  // The F0 row's charge is formed from its slot counts in this cycle, so
  // every bound is written as a part from registers less that charge.
  // Without a hold, the rows ahead are D1, F1, F0 and the captured bundle.
  // Under a hold they are R, D1, F1 and F0, and nothing is captured.
  logic signed [8:0] queue_kept;
  logic signed [8:0] queue_taken;
  logic signed [8:0] ahead_d1_f1;
  logic signed [8:0] ahead_r_d1_f1;

  assign queue_kept    = queue_value + (decode_hold ? 9'sd0 : r_value);
  assign queue_taken   = queue_kept - release_value;
  assign ahead_d1_f1   = d1_value + f1_value;
  assign ahead_r_d1_f1 = r_value + d1_value + f1_value;

  logic signed [8:0] own_part;
  logic signed [8:0] own_part_kept;
  logic signed [8:0] own_part_taken;
  logic signed [8:0] captured_part;
  logic signed [8:0] captured_part_kept;
  logic signed [8:0] captured_part_taken;

  always_comb begin
    if (decode_hold) begin
      own_part = smaller(smaller(9'sd40, 9'sd48 - f1_value), smaller(9'sd56 - ahead_d1_f1, 9'sd64 - ahead_r_d1_f1));
      own_part_kept  = smaller(own_part, 9'sd72 - queue_kept - ahead_r_d1_f1);
      own_part_taken = smaller(own_part, 9'sd72 - queue_taken - ahead_r_d1_f1);
    end else begin
      own_part = smaller(smaller(9'sd48, 9'sd56 - f1_value), 9'sd64 - ahead_d1_f1);
      own_part_kept  = smaller(own_part, 9'sd72 - queue_kept - ahead_d1_f1);
      own_part_taken = smaller(own_part, 9'sd72 - queue_taken - ahead_d1_f1);
    end
  end

  assign captured_part       = smaller(smaller(9'sd24, 9'sd32 - f1_value), 9'sd40 - ahead_d1_f1);
  assign captured_part_kept  = smaller(captured_part, 9'sd48 - queue_kept - ahead_d1_f1);
  assign captured_part_taken = smaller(captured_part, 9'sd48 - queue_taken - ahead_d1_f1);

  // limits on the bundle on the pins: its own charge when it is refused,
  // its charge as the fourth stage when it is captured
  logic signed [8:0] own_kept;
  logic signed [8:0] own_taken;
  logic signed [8:0] captured_kept;
  logic signed [8:0] captured_taken;

  assign own_kept       = decode_hold ? (own_part_kept - f0_value) : smaller(9'sd40, own_part_kept - f0_value);
  assign own_taken      = decode_hold ? (own_part_taken - f0_value) : smaller(9'sd40, own_part_taken - f0_value);
  assign captured_kept  = smaller(9'sd16, captured_part_kept - f0_value);
  assign captured_taken = smaller(9'sd16, captured_part_taken - f0_value);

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

  assign ready_kept  = config_loaded & ~config_update & ~hold_kept & fits_kept;
  assign ready_taken = config_loaded & ~config_update & ~hold_taken & fits_taken;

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
      fused_increment   = fused_increment + {2'b00, fuse_first[s] & ~decode_hold};
      cracked_increment = cracked_increment + {3'b000, r_crack[s] & ~decode_hold};
    end
  end

endmodule
