// ============================================================================
// idu_top_compaction.sv
// Program-order prefix of sixteen candidates
// ============================================================================

module idu_top_compaction (
  // candidates of the eight tiles
  input  logic         cand0_valid [8],
  input  logic [3:0]   cand0_tag [8],
  input  logic         cand0_last [8],
  input  logic [111:0] cand0_uop [8],
  input  logic         cand1_valid [8],
  input  logic [3:0]   cand1_tag [8],
  input  logic         cand1_last [8],
  input  logic [111:0] cand1_uop [8],

  // rows present and the slots that row O + 1 occupies
  input  logic [3:0]   oldest_tag,
  input  logic         oldest_present,
  input  logic         second_present,
  input  logic [7:0]   second_slots,

  // take, prepared for the late load
  output logic [1:0]   take_count [8],
  output logic [3:0]   oldest_taken,
  output logic [3:0]   second_taken,
  output logic         oldest_complete,
  output logic         second_complete,
  output logic [7:0]   total_count,
  output logic [7:0]   second_count,

  // next contents of the rename output register
  output logic [7:0]   slot_valid,
  output logic [111:0] slot_uop [8]
);

  logic [3:0] second_tag;

  assign second_tag = oldest_tag + 4'd1;

  // ==========================================================================
  // Row membership of each candidate
  // ==========================================================================

  logic [7:0] c0_oldest;
  logic [7:0] c1_oldest;
  logic [7:0] c0_second;
  logic [7:0] c1_second;
  logic [7:0] oldest_done;
  logic [7:0] second_done;

  for (genvar s = 0; s < 8; s++) begin : g_member
    logic oldest_last;
    logic second_last;

    assign c0_oldest[s] = cand0_valid[s] & (cand0_tag[s] == oldest_tag) & oldest_present;
    assign c1_oldest[s] = cand1_valid[s] & (cand1_tag[s] == oldest_tag) & oldest_present;
    assign c0_second[s] = cand0_valid[s] & (cand0_tag[s] == second_tag) & second_present;
    assign c1_second[s] = cand1_valid[s] & (cand1_tag[s] == second_tag) & second_present;

    assign oldest_last = c1_oldest[s] ? cand1_last[s] : cand0_last[s];
    assign second_last = c1_second[s] ? cand1_last[s] : cand0_last[s];

    // A slot is done for a row once the row's last entry there is visible.
    // Behind two entries of the oldest row the window shows nothing, so the
    // slot is done for the next row only when that row wrote nothing here.
    assign oldest_done[s] = ~c0_oldest[s] | oldest_last;
    assign second_done[s] = (c0_oldest[s] & c1_oldest[s]) ? ~second_slots[s]
                                                          : (~(c0_second[s] | c1_second[s]) | second_last);
  end

  // ==========================================================================
  // Prefix offsets and enables
  // ==========================================================================

  // Counts are thermometer codes (bit k set when the count exceeds k), held
  // to nine bits, so a sum is an AND-OR and a rank test is two bits. The
  // sixteen groups are row O slots 0 to 7, then row O + 1 slots 0 to 7. The
  // prefix is a four-level tree, to keep the candidate-to-select path short.
  function automatic logic [8:0] count_sum(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] sum;
    for (int k = 0; k < 9; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  // count equal to value, value 0 to 8
  function automatic logic count_is(input logic [8:0] count, input int value);
    if (value == 0) begin
      return ~count[0];
    end
    return count[value-1] & ~count[value];
  endfunction

  logic [8:0]  visible [16];
  logic [15:0] done;
  logic [8:0]  through [16];
  logic [8:0]  offset [16];
  logic [15:0] enable;

  for (genvar s = 0; s < 8; s++) begin : g_group
    assign visible[s]   = {7'b0, c0_oldest[s] & c1_oldest[s], c0_oldest[s] | c1_oldest[s]};
    assign visible[8+s] = {7'b0, c0_second[s] & c1_second[s], c0_second[s] | c1_second[s]};
    assign done[s]      = oldest_done[s];
    assign done[8+s]    = second_done[s];
  end

  for (genvar l = 0; l < 5; l++) begin : g_level
    logic [8:0] sum [16];

    for (genvar g = 0; g < 16; g++) begin : g_group
      if (l == 0) begin : g_leaf
        assign sum[g] = visible[g];
      end else if (((g >> (l - 1)) & 1) == 1) begin : g_add
        assign sum[g] = count_sum(g_level[l-1].sum[g], g_level[l-1].sum[((g >> (l - 1)) << (l - 1)) - 1]);
      end else begin : g_pass
        assign sum[g] = g_level[l-1].sum[g];
      end
    end
  end

  for (genvar g = 0; g < 16; g++) begin : g_offset
    assign through[g] = g_level[4].sum[g];
    if (g == 0) begin : g_first
      assign offset[g] = '0;
      assign enable[g] = 1'b1;
    end else begin : g_next
      assign offset[g] = through[g-1];
      assign enable[g] = &done[g-1:0];
    end
  end

  // ==========================================================================
  // Ranks and takes
  // ==========================================================================

  logic [7:0] c0_taken;
  logic [7:0] c1_taken;
  logic [7:0] c0_select [8];
  logic [7:0] c1_select [8];

  for (genvar s = 0; s < 8; s++) begin : g_rank
    logic oldest_live;
    logic second_live;
    logic c1_behind;

    assign oldest_live = enable[s];
    assign second_live = enable[8+s];
    assign c1_behind   = c0_second[s];

    // cand1 ranks one after cand0 when both belong to the same row
    for (genvar j = 0; j < 8; j++) begin : g_slot
      logic c0_oldest_rank;
      logic c0_second_rank;
      logic c1_oldest_rank;
      logic c1_second_rank;

      assign c0_oldest_rank = count_is(offset[s], j);
      assign c0_second_rank = count_is(offset[8+s], j);
      assign c1_oldest_rank = (j > 0) & count_is(offset[s], (j > 0) ? j - 1 : 0);
      assign c1_second_rank = c1_behind ? ((j > 0) & count_is(offset[8+s], (j > 0) ? j - 1 : 0))
                                        : count_is(offset[8+s], j);

      assign c0_select[s][j] = (c0_oldest[s] & oldest_live & c0_oldest_rank)
                             | (c0_second[s] & second_live & c0_second_rank);
      assign c1_select[s][j] = (c1_oldest[s] & oldest_live & c1_oldest_rank)
                             | (c1_second[s] & second_live & c1_second_rank);
    end

    assign c0_taken[s] = (c0_oldest[s] & oldest_live & ~offset[s][7])
                       | (c0_second[s] & second_live & ~offset[8+s][7]);
    assign c1_taken[s] = (c1_oldest[s] & oldest_live & ~offset[s][6])
                       | (c1_second[s] & second_live & ~(c1_behind ? offset[8+s][6] : offset[8+s][7]));

    assign take_count[s] = {c0_taken[s] & c1_taken[s], c0_taken[s] ^ c1_taken[s]};
  end

  // ==========================================================================
  // Row completion
  // ==========================================================================

  // The prefix ends in the first enabled group that is not done, or after
  // the last group.
  logic [15:0] stop;
  logic [8:0]  oldest_reach;
  logic [8:0]  total_reach;

  assign stop = enable & ~done;

  always_comb begin
    oldest_reach = (&done[7:0]) ? through[7] : '0;
    total_reach  = (&done) ? through[15] : '0;
    for (int g = 0; g < 16; g++) begin
      total_reach = total_reach | ({9{stop[g]}} & through[g]);
      if (g < 8) begin
        oldest_reach = oldest_reach | ({9{stop[g]}} & through[g]);
      end
    end
  end

  // count held at eight, to binary
  function automatic logic [3:0] count_binary(input logic [7:0] count);
    logic [3:0] value;
    value[3] = count[7];
    value[2] = count[3] & ~count[7];
    value[1] = (count[1] & ~count[3]) | (count[5] & ~count[7]);
    value[0] = (count[0] & ~count[1]) | (count[2] & ~count[3]) | (count[4] & ~count[5]) | (count[6] & ~count[7]);
    return value;
  endfunction

  assign oldest_taken = count_binary(oldest_reach[7:0]);
  assign second_taken = count_binary(total_reach[7:0]) - oldest_taken;

  // Thermometer forms of the total and of the row O + 1 share, held at
  // eight, for the admission compares. The total never falls below the
  // oldest row's share, so row O + 1 took at least j when the total reaches
  // o + j for some o that the oldest row does not exceed.
  assign total_count = total_reach[7:0];

  for (genvar j = 1; j < 9; j++) begin : g_second_count
    logic [8-j:0] reach;

    for (genvar o = 0; o < 9 - j; o++) begin : g_oldest
      assign reach[o] = ~oldest_reach[o] & total_reach[o+j-1];
    end

    assign second_count[j-1] = |reach;
  end

  assign oldest_complete = oldest_present & (&done[7:0]) & ~through[7][8];
  assign second_complete = oldest_complete & second_present & (&done[15:8]) & ~through[15][8];

  // ==========================================================================
  // Select network
  // ==========================================================================

  // One contribution per tile row, ORed down the spine to the south band.
  for (genvar j = 0; j < 8; j++) begin : g_rename
    logic [111:0] contribution [4];

    for (genvar k = 0; k < 4; k++) begin : g_tile_row
      logic [111:0] west;
      logic [111:0] east;

      assign west = ({112{c0_select[2*k][j]}} & cand0_uop[2*k])
                  | ({112{c1_select[2*k][j]}} & cand1_uop[2*k]);
      assign east = ({112{c0_select[2*k+1][j]}} & cand0_uop[2*k+1])
                  | ({112{c1_select[2*k+1][j]}} & cand1_uop[2*k+1]);

      assign contribution[k] = west | east;
    end

    assign slot_uop[j]   = (contribution[0] | contribution[1]) | (contribution[2] | contribution[3]);
    assign slot_valid[j] = total_reach[j];
  end

endmodule
