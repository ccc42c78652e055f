// ============================================================================
// idu_top_window.sv
// Rows in the queues and the next cycle's take
// ============================================================================

module idu_top_window #(
  parameter int ROWS = 8
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       take_load,

  // row entering the queues at this edge
  input  logic       write_row,
  input  logic [1:0] write_count [8],
  input  logic [4:0] write_start [8],
  input  logic [4:0] write_total,
  input  logic [4:0] write_charge,

  // this cycle's take, all from flops
  output logic [2:0] select_code [8][8],
  output logic [1:0] take_pop [8],
  output logic [7:0] take_valid,
  output logic [5:0] take_release
);

  // ==========================================================================
  // Row list
  // ==========================================================================

  // Entry 0 is row O. A row is appended when it enters the queues and leaves
  // from the front when its last micro-op is taken.
  logic [1:0] row_count [ROWS][8];
  logic [4:0] row_start [ROWS][8];
  logic [4:0] row_total [ROWS];
  logic [4:0] row_charge [ROWS];
  logic [ROWS:0] place;
  logic [4:0] used;

  // Rows that this cycle's take completes, one-hot over 0, 1 and 2, and the
  // used count after the take. Both are flops, so the shift of the list is
  // an AND-OR early in the cycle.
  logic [2:0] shift;
  logic [4:0] used_after;

  // The place of the next row is one-hot over 0 to ROWS, so the shift and
  // the presence of rows O and O + 1 are AND-ORs of flops.
  logic [ROWS:0] place_kept;
  logic [ROWS:0] place_taken;
  logic [ROWS:0] place_next_kept;
  logic [ROWS:0] place_next_taken;

  assign place_kept = place;

  for (genvar k = 0; k <= ROWS; k++) begin : g_place
    if (k + 2 <= ROWS) begin : g_three
      assign place_taken[k] = (shift[0] & place[k]) | (shift[1] & place[k + 1]) | (shift[2] & place[k + 2]);
    end else if (k + 1 <= ROWS) begin : g_two
      assign place_taken[k] = (shift[0] & place[k]) | (shift[1] & place[k + 1]);
    end else begin : g_one
      assign place_taken[k] = shift[0] & place[k];
    end
  end

  assign place_next_kept  = write_row ? {place_kept[ROWS-1:0], 1'b0} : place_kept;
  assign place_next_taken = write_row ? {place_taken[ROWS-1:0], 1'b0} : place_taken;

  logic oldest_kept;
  logic second_kept;
  logic oldest_taken;
  logic second_taken;

  assign oldest_kept  = ~place_kept[0] | write_row;
  assign second_kept  = ~place_kept[0] & (~place_kept[1] | write_row);
  assign oldest_taken = ~place_taken[0] | write_row;
  assign second_taken = ~place_taken[0] & (~place_taken[1] | write_row);

  // the list after this edge, for each value of take_load
  logic [1:0] kept_count [ROWS][8];
  logic [4:0] kept_start [ROWS][8];
  logic [4:0] kept_total [ROWS];
  logic [4:0] kept_charge [ROWS];
  logic [1:0] taken_count [ROWS][8];
  logic [4:0] taken_start [ROWS][8];
  logic [4:0] taken_total [ROWS];
  logic [4:0] taken_charge [ROWS];

  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic write_kept;
    logic write_taken;

    assign write_kept  = write_row & place_kept[k];
    assign write_taken = write_row & place_taken[k];

    always_comb begin
      kept_total[k]  = write_kept ? write_total : row_total[k];
      kept_charge[k] = write_kept ? write_charge : row_charge[k];
      for (int s = 0; s < 8; s++) begin
        kept_count[k][s] = write_kept ? write_count[s] : row_count[k][s];
        kept_start[k][s] = write_kept ? write_start[s] : row_start[k][s];
      end

      taken_total[k]  = '0;
      taken_charge[k] = '0;
      for (int s = 0; s < 8; s++) begin
        taken_count[k][s] = '0;
        taken_start[k][s] = '0;
      end
      if (write_taken) begin
        taken_total[k]  = write_total;
        taken_charge[k] = write_charge;
        for (int s = 0; s < 8; s++) begin
          taken_count[k][s] = write_count[s];
          taken_start[k][s] = write_start[s];
        end
      end else begin
        for (int m = 0; m < 3; m++) begin
          if (k + m < ROWS) begin
            taken_total[k]  = taken_total[k] | ({5{shift[m]}} & row_total[k + m]);
            taken_charge[k] = taken_charge[k] | ({5{shift[m]}} & row_charge[k + m]);
            for (int s = 0; s < 8; s++) begin
              taken_count[k][s] = taken_count[k][s] | ({2{shift[m]}} & row_count[k + m][s]);
              taken_start[k][s] = taken_start[k][s] | ({5{shift[m]}} & row_start[k + m][s]);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Next cycle's take, for each value of take_load
  // ==========================================================================

  logic [5:0] kept_select [8][8];
  logic [1:0] kept_pop [8];
  logic [7:0] kept_valid;
  logic [5:0] kept_release;
  logic [1:0] kept_complete;
  logic [4:0] kept_used_after;

  idu_top_take u_take_kept (
    .oldest_present (oldest_kept),
    .oldest_count   (kept_count[0]),
    .oldest_start   (kept_start[0]),
    .oldest_total   (kept_total[0]),
    .oldest_charge  (kept_charge[0]),
    .oldest_used    (used),
    .second_present (second_kept),
    .second_count   (kept_count[1]),
    .second_start   (kept_start[1]),
    .second_total   (kept_total[1]),
    .second_charge  (kept_charge[1]),
    .select         (kept_select),
    .pop            (kept_pop),
    .slot_valid     (kept_valid),
    .release_charge (kept_release),
    .complete       (kept_complete),
    .used_after     (kept_used_after)
  );

  logic [5:0] taken_select [8][8];
  logic [1:0] taken_pop [8];
  logic [7:0] taken_valid;
  logic [5:0] taken_release;
  logic [1:0] taken_complete;
  logic [4:0] taken_used_after;

  idu_top_take u_take_taken (
    .oldest_present (oldest_taken),
    .oldest_count   (taken_count[0]),
    .oldest_start   (taken_start[0]),
    .oldest_total   (taken_total[0]),
    .oldest_charge  (taken_charge[0]),
    .oldest_used    (used_after),
    .second_present (second_taken),
    .second_count   (taken_count[1]),
    .second_start   (taken_start[1]),
    .second_total   (taken_total[1]),
    .second_charge  (taken_charge[1]),
    .select         (taken_select),
    .pop            (taken_pop),
    .slot_valid     (taken_valid),
    .release_charge (taken_release),
    .complete       (taken_complete),
    .used_after     (taken_used_after)
  );

  function automatic logic [2:0] one_hot(input logic [1:0] complete);
    return {complete[1], complete[0] & ~complete[1], ~complete[0]};
  endfunction

  // Each rename slot takes at most one of a tile's six sources, so its
  // one-hot select is held as a code: 0 for none, 1 to 6 for the source.
  function automatic logic [2:0] code_of(input logic [5:0] select);
    return {select[3] | select[4] | select[5],
            select[1] | select[2] | select[5],
            select[0] | select[2] | select[4]};
  endfunction

  logic [2:0] kept_code [8][8];
  logic [2:0] taken_code [8][8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int s = 0; s < 8; s++) begin
        kept_code[j][s]  = code_of(kept_select[j][s]);
        taken_code[j][s] = code_of(taken_select[j][s]);
      end
    end
  end

  // ==========================================================================
  // Registers, take_load last
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      place        <= {{ROWS{1'b0}}, 1'b1};
      used         <= '0;
      shift        <= 3'b001;
      used_after   <= '0;
      take_valid   <= '0;
      take_release <= '0;
      for (int s = 0; s < 8; s++) begin
        take_pop[s] <= '0;
        for (int j = 0; j < 8; j++) begin
          select_code[j][s] <= '0;
        end
      end
    end else if (take_load) begin
      place        <= place_next_taken;
      used         <= used_after;
      shift        <= one_hot(taken_complete);
      used_after   <= taken_used_after;
      take_valid   <= taken_valid;
      take_release <= taken_release;
      take_pop     <= taken_pop;
      select_code  <= taken_code;
    end else begin
      place        <= place_next_kept;
      shift        <= one_hot(kept_complete);
      used_after   <= kept_used_after;
      take_valid   <= kept_valid;
      take_release <= kept_release;
      take_pop     <= kept_pop;
      select_code  <= kept_code;
    end
  end

  // Row descriptors need no reset: the row count says which are live, and
  // an absent row is never read by the take.
  always_ff @(posedge clk) begin
    if (take_load) begin
      row_count  <= taken_count;
      row_start  <= taken_start;
      row_total  <= taken_total;
      row_charge <= taken_charge;
    end else begin
      row_count  <= kept_count;
      row_start  <= kept_start;
      row_total  <= kept_total;
      row_charge <= kept_charge;
    end
  end

endmodule
