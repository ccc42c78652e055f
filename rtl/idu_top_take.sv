// ============================================================================
// idu_top_take.sv
// Take of one cycle from a two-row window
// ============================================================================

module idu_top_take (
  // row O, of which taken micro-ops are already gone
  input  logic       oldest_present,
  input  logic [1:0] oldest_count [8],
  input  logic [4:0] oldest_start [8],
  input  logic [4:0] oldest_total,
  input  logic [4:0] oldest_charge,
  input  logic [4:0] oldest_used,

  // row O + 1
  input  logic       second_present,
  input  logic [1:0] second_count [8],
  input  logic [4:0] second_start [8],
  input  logic [4:0] second_total,
  input  logic [4:0] second_charge,

  // one-hot source of each rename slot: tile, then cand0 uop0..2, cand1 uop0..2
  output logic [5:0] select [8][8],
  output logic [1:0] pop [8],
  output logic [7:0] slot_valid,
  output logic [5:0] release_charge,
  output logic [1:0] complete,
  output logic [4:0] used_after
);

  // ==========================================================================
  // Amount and completion
  // ==========================================================================

  logic [4:0] oldest_rest;
  logic [4:0] second_size;
  logic [5:0] window;
  logic [3:0] amount;
  logic       oldest_done;
  logic       second_done;

  assign oldest_rest = oldest_present ? (oldest_total - oldest_used) : 5'd0;
  assign second_size = second_present ? second_total : 5'd0;
  assign window      = {1'b0, oldest_rest} + {1'b0, second_size};
  assign amount      = (window > 6'd8) ? 4'd8 : window[3:0];
  assign oldest_done = oldest_present & (oldest_rest <= 5'd8);
  assign second_done = oldest_done & second_present & (window <= 6'd8);

  for (genvar j = 0; j < 8; j++) begin : g_valid
    assign slot_valid[j] = (amount > 4'(j));
  end

  assign complete = {second_done, oldest_done};

  always_comb begin
    if (!oldest_present) begin
      used_after     = 5'd0;
      release_charge = 6'd0;
    end else if (!oldest_done) begin
      used_after     = oldest_used + 5'd8;
      release_charge = 6'd8;
    end else if (!second_done) begin
      used_after     = second_present ? (5'd8 - oldest_rest) : 5'd0;
      release_charge = {1'b0, oldest_charge - oldest_used} + {2'b00, amount} - {1'b0, oldest_rest};
    end else begin
      used_after     = 5'd0;
      release_charge = {1'b0, oldest_charge - oldest_used} + {1'b0, second_charge};
    end
  end

  // ==========================================================================
  // Selects and pops
  // ==========================================================================

  // Row O's micro-op at row position x lands in rename slot x - used, and
  // row O + 1's at position y in slot rest + y. A slot's entry of row O,
  // while any of it is left, is the tile's cand0, so row O + 1's entry there
  // is cand1, and otherwise cand0. Each compare is written against values
  // ready early (used, and eight less the rest) instead of the amount.
  logic       window_fits;
  logic [5:0] second_room;

  assign window_fits = (window <= 6'd8);
  assign second_room = oldest_done ? (6'd8 - {1'b0, oldest_rest}) : 6'd0;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic       oldest_left;
    logic [5:0] oldest_end;
    logic [5:0] second_end;
    logic       oldest_pop;
    logic       second_pop;

    assign oldest_end  = {1'b0, oldest_start[s]} + {4'b0000, oldest_count[s]};
    assign second_end  = {1'b0, second_start[s]} + {4'b0000, second_count[s]};
    assign oldest_left = oldest_present & (oldest_count[s] != 2'd0) & (oldest_end > {1'b0, oldest_used});
    assign oldest_pop  = oldest_left & (window_fits | (oldest_end <= {1'b0, oldest_used} + 6'd8));
    assign second_pop  = second_present & (second_count[s] != 2'd0) & (window_fits | (second_end <= second_room));
    assign pop[s]      = {1'b0, oldest_pop} + {1'b0, second_pop};

    for (genvar i = 0; i < 3; i++) begin : g_index
      logic [5:0] oldest_position;
      logic [5:0] second_position;
      logic       oldest_has;
      logic       second_has;

      assign oldest_has      = oldest_present & (oldest_count[s] > 2'(i));
      assign second_has      = second_present & (second_count[s] > 2'(i));
      assign oldest_position = {1'b0, oldest_start[s]} + 6'(i);
      assign second_position = {1'b0, second_start[s]} + 6'(i);

      for (genvar j = 0; j < 8; j++) begin : g_rename
        logic oldest_hit;
        logic second_hit;

        assign oldest_hit = oldest_has & (oldest_position == {1'b0, oldest_used} + 6'(j));
        assign second_hit = second_has & (second_position + {1'b0, oldest_rest} == 6'(j));

        assign select[j][s][i]     = oldest_hit | (second_hit & ~oldest_left);
        assign select[j][s][3 + i] = second_hit & oldest_left;
      end
    end
  end

endmodule
