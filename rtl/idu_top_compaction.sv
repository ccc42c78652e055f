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

  // rows present and slots holding more than two entries
  input  logic [3:0]   oldest_tag,
  input  logic         oldest_present,
  input  logic         second_present,
  input  logic [7:0]   beyond_window,

  // take, prepared for the late load
  output logic [1:0]   take_count [8],
  output logic [3:0]   oldest_taken,
  output logic [3:0]   second_taken,
  output logic         oldest_complete,
  output logic         second_complete,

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
  logic [1:0] oldest_visible [8];
  logic [1:0] second_visible [8];
  logic [7:0] oldest_done;
  logic [7:0] second_done;

  for (genvar s = 0; s < 8; s++) begin : g_member
    logic oldest_last;
    logic second_last;

    assign c0_oldest[s] = cand0_valid[s] & (cand0_tag[s] == oldest_tag) & oldest_present;
    assign c1_oldest[s] = cand1_valid[s] & (cand1_tag[s] == oldest_tag) & oldest_present;
    assign c0_second[s] = cand0_valid[s] & (cand0_tag[s] == second_tag) & second_present;
    assign c1_second[s] = cand1_valid[s] & (cand1_tag[s] == second_tag) & second_present;

    assign oldest_visible[s] = {1'b0, c0_oldest[s]} + {1'b0, c1_oldest[s]};
    assign second_visible[s] = {1'b0, c0_second[s]} + {1'b0, c1_second[s]};

    assign oldest_last = c1_oldest[s] ? cand1_last[s] : cand0_last[s];
    assign second_last = c1_second[s] ? cand1_last[s] : cand0_last[s];

    // A slot is done for a row once the row's last entry there is visible.
    // Behind two entries of the oldest row the window shows nothing, so the
    // occupancy mirror tells whether anything of the next row can hide there.
    assign oldest_done[s] = ~c0_oldest[s] | oldest_last;
    assign second_done[s] = (c0_oldest[s] & c1_oldest[s]) ? ~beyond_window[s]
                                                          : (~(c0_second[s] | c1_second[s]) | second_last);
  end

  // ==========================================================================
  // Prefix offsets and enables
  // ==========================================================================

  logic [7:0] oldest_enable;
  logic [7:0] second_enable;
  logic [4:0] oldest_offset [8];
  logic [4:0] second_offset [8];
  logic [4:0] oldest_total;
  logic [4:0] second_total;
  logic [4:0] oldest_reach;
  logic [4:0] second_reach;

  always_comb begin
    logic chain;

    chain        = 1'b1;
    oldest_total = '0;
    oldest_reach = '0;
    for (int s = 0; s < 8; s++) begin
      oldest_enable[s] = chain;
      oldest_offset[s] = oldest_total;
      oldest_total     = oldest_total + {3'b000, oldest_visible[s]};
      oldest_reach     = oldest_reach + (chain ? {3'b000, oldest_visible[s]} : 5'd0);
      chain            = chain & oldest_done[s];
    end

    second_total = oldest_total;
    second_reach = oldest_reach;
    for (int s = 0; s < 8; s++) begin
      second_enable[s] = chain;
      second_offset[s] = second_total;
      second_total     = second_total + {3'b000, second_visible[s]};
      second_reach     = second_reach + (chain ? {3'b000, second_visible[s]} : 5'd0);
      chain            = chain & second_done[s];
    end
  end

  // ==========================================================================
  // Ranks and takes
  // ==========================================================================

  logic [7:0] c0_taken;
  logic [7:0] c1_taken;
  logic [4:0] c0_rank [8];
  logic [4:0] c1_rank [8];

  for (genvar s = 0; s < 8; s++) begin : g_rank
    logic c0_member;
    logic c1_member;

    assign c0_rank[s] = c0_oldest[s] ? oldest_offset[s] : second_offset[s];
    assign c1_rank[s] = c1_oldest[s] ? (oldest_offset[s] + 5'd1)
                                     : (second_offset[s] + {4'b0000, c0_second[s]});

    assign c0_member = (c0_oldest[s] & oldest_enable[s]) | (c0_second[s] & second_enable[s]);
    assign c1_member = (c1_oldest[s] & oldest_enable[s]) | (c1_second[s] & second_enable[s]);

    assign c0_taken[s] = c0_member & (c0_rank[s] < 5'd8);
    assign c1_taken[s] = c1_member & (c1_rank[s] < 5'd8);

    assign take_count[s] = {1'b0, c0_taken[s]} + {1'b0, c1_taken[s]};
  end

  // ==========================================================================
  // Row completion
  // ==========================================================================

  logic [4:0] total_taken;

  assign oldest_taken = (oldest_reach > 5'd8) ? 4'd8 : oldest_reach[3:0];
  assign total_taken  = (second_reach > 5'd8) ? 5'd8 : second_reach;
  assign second_taken = total_taken[3:0] - oldest_taken;

  assign oldest_complete = oldest_present & (&oldest_done) & (oldest_total <= 5'd8);
  assign second_complete = oldest_complete & second_present & (&second_done) & (second_total <= 5'd8);

  // ==========================================================================
  // Select network
  // ==========================================================================

  // One contribution per tile row, ORed down the spine to the south band.
  for (genvar j = 0; j < 8; j++) begin : g_rename
    logic [111:0] contribution [4];

    for (genvar k = 0; k < 4; k++) begin : g_tile_row
      logic [111:0] west;
      logic [111:0] east;

      assign west = ({112{c0_taken[2*k] & (c0_rank[2*k] == j)}} & cand0_uop[2*k])
                  | ({112{c1_taken[2*k] & (c1_rank[2*k] == j)}} & cand1_uop[2*k]);
      assign east = ({112{c0_taken[2*k+1] & (c0_rank[2*k+1] == j)}} & cand0_uop[2*k+1])
                  | ({112{c1_taken[2*k+1] & (c1_rank[2*k+1] == j)}} & cand1_uop[2*k+1]);

      assign contribution[k] = west | east;
    end

    assign slot_uop[j]   = (contribution[0] | contribution[1]) | (contribution[2] | contribution[3]);
    assign slot_valid[j] = (total_taken > j);
  end

endmodule
