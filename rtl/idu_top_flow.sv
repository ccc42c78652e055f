// ============================================================================
// idu_top_flow.sv
// Admission, decode hold, occupancy mirror and row tags
// ============================================================================

module idu_top_flow #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       config_loaded,

  // fetch side
  input  logic       fetch_valid,
  input  logic [1:0] pin_count [8],
  input  logic [3:0] pin_valid_count,
  input  logic [4:0] pin_split_count,
  input  logic [3:0] pin_three_count,
  output logic       fetch_ready,
  output logic       capture,

  // R register and the resolved D1 row
  input  logic [1:0] r_count [8],
  input  logic [6:0] r_charge,
  input  logic [7:0] fuse_first,
  input  logic [7:0] r_crack,
  input  logic [1:0] d1_count [8],

  // take of this cycle, take_load last
  input  logic       take_load,
  input  logic [1:0] take_count [8],
  input  logic [3:0] oldest_taken,
  input  logic [3:0] second_taken,
  input  logic       oldest_complete,
  input  logic       second_complete,
  input  logic [7:0] total_count,
  input  logic [7:0] second_count,

  // state seen by the tiles and the compaction
  output logic       decode_hold,
  output logic [3:0] write_tag,
  output logic [3:0] oldest_tag,
  output logic       oldest_present,
  output logic       second_present,
  output logic [7:0] second_slots,

  // counter increments for the row written this cycle
  output logic [2:0] fused_increment,
  output logic [3:0] cracked_increment
);

  localparam logic [3:0] DEPTH = 4'(QUEUE_DEPTH);

  logic write_row;

  assign capture   = fetch_valid & fetch_ready;
  assign write_row = ~decode_hold & (r_charge != 7'd0);

  // ==========================================================================
  // Occupancy mirror and decode hold
  // ==========================================================================

  // The occupancy, the oldest-row tag, oldest_used, the backlog, the hold
  // and fetch_ready store their next state for both values of take_load, and
  // took picks one after the flops. take_load then reaches a single flop
  // instead of being folded into the adders and compares in front of them.
  logic took;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      took <= 1'b0;
    end else begin
      took <= take_load;
    end
  end

  logic [3:0] occupancy [8];
  logic [7:0] pending;
  logic [3:0] occupancy_kept [8];
  logic [3:0] occupancy_taken [8];
  logic [3:0] written [8];
  logic [7:0] pending_next;
  logic [7:0] fit_kept;
  logic [7:0] fit_taken;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [1:0] pair_write;
    logic [1:0] entering;
    logic [4:0] need;
    logic [3:0] fit_by_take;

    assign pair_write      = decode_hold ? 2'd0 : ((r_count[s] == 2'd3) ? 2'd2 : r_count[s]);
    assign pending_next[s] = ~decode_hold & (r_count[s] == 2'd3);
    assign written[s]      = occupancy[s] + {2'b00, pair_write} + {3'b000, pending[s]};

    // the row in D3 next cycle needs room for all its micro-ops in this slot
    assign entering   = decode_hold ? r_count[s] : d1_count[s];
    assign need       = {1'b0, written[s]} + {4'b0000, pending_next[s]} + {3'b000, entering};

    // room for each take, picked by the take itself
    for (genvar n = 0; n < 4; n++) begin : g_take
      assign fit_by_take[n] = (need <= {1'b0, DEPTH} + 5'(n));
    end

    assign fit_kept[s]  = fit_by_take[0];
    assign fit_taken[s] = fit_by_take[take_count[s]];

    assign occupancy[s] = took ? occupancy_taken[s] : occupancy_kept[s];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      for (int s = 0; s < 8; s++) begin
        occupancy_kept[s]  <= '0;
        occupancy_taken[s] <= '0;
      end
    end else begin
      pending <= pending_next;
      for (int s = 0; s < 8; s++) begin
        occupancy_kept[s]  <= written[s];
        occupancy_taken[s] <= written[s] - {2'b00, take_count[s]};
      end
    end
  end

  logic hold_kept;
  logic hold_taken;
  logic hold_if_kept;
  logic hold_if_taken;

  assign hold_kept   = ~&fit_kept;
  assign hold_taken  = ~&fit_taken;
  assign decode_hold = took ? hold_if_taken : hold_if_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_if_kept  <= 1'b0;
      hold_if_taken <= 1'b0;
    end else begin
      hold_if_kept  <= hold_kept;
      hold_if_taken <= hold_taken;
    end
  end

  // ==========================================================================
  // Row tags
  // ==========================================================================

  logic [3:0] oldest_kept;
  logic [3:0] oldest_moved;

  assign oldest_tag     = took ? oldest_moved : oldest_kept;
  assign oldest_present = (oldest_tag != write_tag);
  assign second_present = oldest_present & ((oldest_tag + 4'd1) != write_tag);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_tag    <= '0;
      oldest_kept  <= '0;
      oldest_moved <= '0;
    end else begin
      write_tag    <= write_tag + {3'b000, write_row};
      oldest_kept  <= oldest_tag;
      oldest_moved <= oldest_tag + {3'b000, oldest_complete} + {3'b000, second_complete};
    end
  end

  // ==========================================================================
  // Slots of the second row
  // ==========================================================================

  // Behind two entries of the oldest row the compaction sees nothing of row
  // O + 1, so it needs that row's own slots. They are kept by tag and looked
  // up a cycle ahead for each number of completing rows, so the done terms
  // read them from flops. A tag that is not present looks up zero, to avoid
  // reading a table entry that was never written.
  logic [7:0] row_slots [16];
  logic [7:0] r_slots;
  logic [3:0] write_next;
  logic [7:0] slots_after [3];
  logic [7:0] second_kept;
  logic [7:0] second_moved;

  for (genvar s = 0; s < 8; s++) begin : g_r_slot
    assign r_slots[s] = (r_count[s] != 2'd0);
  end

  assign write_next = write_tag + {3'b000, write_row};

  always_ff @(posedge clk) begin
    if (write_row) begin
      row_slots[write_tag] <= r_slots;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_after
    logic [3:0] oldest_after;
    logic [3:0] second_after;
    logic       second_there;
    logic [7:0] stored;

    assign oldest_after = oldest_tag + 4'(m);
    assign second_after = oldest_after + 4'd1;
    assign second_there = (oldest_after != write_next) & (second_after != write_next);
    assign stored       = (write_row & (second_after == write_tag)) ? r_slots : row_slots[second_after];
    assign slots_after[m] = second_there ? stored : 8'd0;
  end

  assign second_slots = took ? second_moved : second_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_kept  <= '0;
      second_moved <= '0;
    end else begin
      second_kept  <= slots_after[0];
      second_moved <= second_complete ? slots_after[2] : (oldest_complete ? slots_after[1] : slots_after[0]);
    end
  end

  // ==========================================================================
  // Charges of the rows in the queues
  // ==========================================================================

  // The table keeps each row's charge as written; oldest_used counts the
  // micro-ops already taken from the oldest row, so a completing row returns
  // the rest of its charge at once.
  logic [6:0] row_charge [16];
  logic [4:0] oldest_used;
  logic [4:0] used_kept;
  logic [4:0] used_moved;
  logic [7:0] backlog;
  logic [7:0] backlog_kept;
  logic [7:0] backlog_taken;

  assign oldest_used = took ? used_moved : used_kept;
  assign backlog     = took ? backlog_taken : backlog_kept;

  always_ff @(posedge clk) begin
    if (write_row) begin
      row_charge[write_tag] <= r_charge;
    end
  end

  logic [6:0] oldest_charge;
  logic [6:0] second_charge;
  logic [6:0] oldest_rest;
  logic [6:0] oldest_release;
  logic [6:0] second_release;
  logic [7:0] released;

  assign oldest_charge  = row_charge[oldest_tag];
  assign second_charge  = row_charge[oldest_tag + 4'd1];
  assign oldest_rest    = oldest_charge - {2'b00, oldest_used};
  assign oldest_release = oldest_complete ? oldest_rest : {3'b000, oldest_taken};
  assign second_release = second_complete ? second_charge : {3'b000, second_taken};
  assign released       = {1'b0, oldest_release} + {1'b0, second_release};

  logic [4:0] used_taken;
  logic [7:0] backlog_written;

  always_comb begin
    if (!oldest_complete) begin
      used_taken = oldest_used + {1'b0, oldest_taken};
    end else if (!second_complete) begin
      used_taken = {1'b0, second_taken};
    end else begin
      used_taken = 5'd0;
    end
  end

  assign backlog_written = backlog + (write_row ? {1'b0, r_charge} : 8'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_kept     <= '0;
      used_moved    <= '0;
      backlog_kept  <= '0;
      backlog_taken <= '0;
    end else begin
      used_kept     <= oldest_used;
      used_moved    <= used_taken;
      backlog_kept  <= backlog_written;
      backlog_taken <= backlog_written - released;
    end
  end

  // ==========================================================================
  // Charges of the rows in F0, F1 and D1
  // ==========================================================================

  // F0 keeps the bundle's slot counts, so the fetch pins meet no adder on
  // their way to a register. Its charge is formed from them a cycle later.
  logic [1:0] f0_count [8];
  logic [6:0] f0_charge;
  logic [6:0] f1_charge;
  logic [6:0] d1_charge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 8; n++) begin
        f0_count[n] <= '0;
      end
    end else if (!decode_hold) begin
      for (int n = 0; n < 8; n++) begin
        f0_count[n] <= pin_count[n];
      end
    end
  end

  logic [4:0] f0_total;
  logic [3:0] f0_three;

  always_comb begin
    f0_total = '0;
    f0_three = '0;
    for (int n = 0; n < 8; n++) begin
      f0_total = f0_total + {3'b000, f0_count[n]};
      f0_three = f0_three + {3'b000, f0_count[n] == 2'd3};
    end
  end

  idu_top_charge u_f0_charge (
    .total       (f0_total),
    .three_count (f0_three),
    .charge      (f0_charge)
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

  // Fluid drain of eight per edge through the rows ahead of the next bundle.
  // Each bound is one term of the drained backlog. The bounds are turned into
  // limits on the newest charge from registers, so the bundle on the pins
  // meets only a compare late in the cycle.
  // Every charge is widened as a signed value, so that a bound below zero
  // stays below zero in each compare.
  logic signed [10:0] backlog_value;
  logic signed [10:0] r_value;
  logic signed [10:0] d1_value;
  logic signed [10:0] f1_value;
  logic signed [10:0] f0_value;
  logic signed [10:0] rest_value;
  logic signed [10:0] second_value;

  assign backlog_value = $signed({3'b000, backlog});
  assign r_value       = $signed({4'b0000, r_charge});
  assign d1_value      = $signed({4'b0000, d1_charge});
  assign f1_value      = $signed({4'b0000, f1_charge});
  assign f0_value      = $signed({4'b0000, f0_charge});
  assign rest_value    = $signed({4'b0000, oldest_rest});
  assign second_value  = $signed({4'b0000, second_charge});

  logic signed [10:0] in_flight;
  logic signed [10:0] window_limit;

  assign in_flight = backlog_value + r_value + d1_value + f1_value + f0_value;

  always_comb begin
    logic signed [10:0] two_limit;
    logic signed [10:0] three_limit;
    logic signed [10:0] four_limit;

    if (decode_hold) begin
      two_limit    = 11'sd32 - f1_value - f0_value;
      three_limit  = 11'sd40 - d1_value - f1_value - f0_value;
      four_limit   = 11'sd48 - r_value - d1_value - f1_value - f0_value;
      window_limit = 11'sd24 - f0_value;
    end else begin
      two_limit    = 11'sd32 - f0_value;
      three_limit  = 11'sd40 - f1_value - f0_value;
      four_limit   = 11'sd48 - d1_value - f1_value - f0_value;
      window_limit = 11'sd24;
    end
    window_limit = (two_limit < window_limit) ? two_limit : window_limit;
    window_limit = (three_limit < window_limit) ? three_limit : window_limit;
    window_limit = (four_limit < window_limit) ? four_limit : window_limit;
  end

  // Room under the first bound, with the take's release still to add
  logic signed [10:0] kept_room;
  logic signed [10:0] rest_room;
  logic signed [10:0] complete_room;

  assign kept_room     = 11'sd56 - in_flight;
  assign rest_room     = kept_room + rest_value;
  assign complete_room = rest_room + second_value;

  // The window limit is at most 24, so every limit is kept as a thermometer
  // over 0 to 24. Room terms are indexed from -8, the lowest limit less a
  // take of eight.
  logic [32:0] room_reach;
  logic [32:0] rest_reach;
  logic [24:0] window_reach;
  logic [24:0] complete_reach;

  for (genvar c = 0; c < 33; c++) begin : g_room
    assign room_reach[c] = (kept_room >= $signed(11'(c - 8)));
    assign rest_reach[c] = (rest_room >= $signed(11'(c - 8)));
  end

  for (genvar t = 0; t < 25; t++) begin : g_window
    assign window_reach[t]   = (window_limit >= $signed(11'(t)));
    assign complete_reach[t] = (complete_room >= $signed(11'(t)));
  end

  // The bundle on the pins is charged max(8, total) + 8 k, or 0 without a
  // valid slot. Only k below 3 can meet a limit of 24. Without a capture
  // the pins bring nothing, which fits any limit from 0.
  logic [5:0]  pin_total;
  logic [24:0] bundle_reach;

  assign pin_total = {2'b00, pin_valid_count} + {1'b0, pin_split_count};

  for (genvar t = 0; t < 25; t++) begin : g_bundle
    logic [2:0] crack_fits;

    for (genvar k = 0; k < 3; k++) begin : g_crack
      if (t >= 8 * k + 8) begin : g_fits
        assign crack_fits[k] = (pin_three_count == 4'(k)) & (pin_total <= 6'(t - 8 * k));
      end else begin : g_none
        assign crack_fits[k] = 1'b0;
      end
    end

    assign bundle_reach[t] = ~capture | (pin_valid_count == 4'd0) | (|crack_fits);
  end

  // The take releases one of three forms: the total taken when no row
  // completes, the rest of the oldest row's charge plus the share of row
  // O + 1 when the oldest row completes, and both rows' charges when both
  // complete. The bundle is compared for every amount of each form in
  // advance, so the take only selects. A fit never turns into a miss as the
  // amount grows, so a thermometer of the amount selects with an AND-OR.
  logic [24:0] bundle_window;
  logic [8:0]  count_fits;
  logic [8:0]  rest_fits;
  logic        complete_fits;

  assign bundle_window = bundle_reach & window_reach;

  for (genvar v = 0; v < 9; v++) begin : g_amount
    assign count_fits[v] = |(bundle_window & room_reach[32-v:8-v]);
    assign rest_fits[v]  = |(bundle_window & rest_reach[32-v:8-v]);
  end

  assign complete_fits = |(bundle_window & complete_reach);

  logic fits_taken;

  always_comb begin
    if (second_complete) begin
      fits_taken = complete_fits;
    end else if (oldest_complete) begin
      fits_taken = |({second_count, 1'b1} & rest_fits);
    end else begin
      fits_taken = |({total_count, 1'b1} & count_fits);
    end
  end

  logic ready_kept;
  logic ready_taken;

  assign ready_kept  = config_loaded & ~hold_kept & count_fits[0];
  assign ready_taken = config_loaded & ~hold_taken & fits_taken;

  logic ready_if_kept;
  logic ready_if_taken;

  assign fetch_ready = took ? ready_if_taken : ready_if_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_if_kept  <= 1'b0;
      ready_if_taken <= 1'b0;
    end else begin
      ready_if_kept  <= ready_kept;
      ready_if_taken <= ready_taken;
    end
  end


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
