// ============================================================================
// idu_uop_queue.sv
// Per-slot micro-op queue with two candidates
// ============================================================================

module idu_uop_queue #(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         reset_n,       // synchronous, active low
  input  logic         scan_en,       // test enable of its clock gates

  // row entering the queue at the end of D3; write0 is older than write1
  input  logic         write0_valid,
  input  logic         write0_last,   // last micro-op of this slot in this row
  input  logic [111:0] write0_uop,
  input  logic         write1_valid,  // only with write0_valid
  input  logic         write1_last,
  input  logic [111:0] write1_uop,
  input  logic [3:0]   write_tag,     // row tag of write0 and write1

  // third micro-op of the previous row's crack, written in the cycle after
  // that row entered; it is older than write0 and write1 and is always last
  input  logic         write2_valid,
  input  logic [111:0] write2_uop,
  input  logic [3:0]   write2_tag,

  // head advance (single-cycle loop: take_load is the late signal)
  input  logic [1:0]   take_count,    // 0, 1 or 2
  input  logic         take_load,

  // the two oldest entries
  output logic         cand0_valid,
  output logic [3:0]   cand0_tag,
  output logic         cand0_last,
  output logic [111:0] cand0_uop,
  output logic         cand1_valid,
  output logic [3:0]   cand1_tag,
  output logic         cand1_last,
  output logic [111:0] cand1_uop
);

  localparam int ENTRY_WIDTH = 117;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  // Head and tail are one-hot so that the candidate read is an AND-OR and the
  // write decode is a rotate. Occupancy is a thermometer code (bit i set when
  // more than i entries are held).
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] occupied;

  logic [QUEUE_DEPTH-1:0] head_plus1;
  logic [QUEUE_DEPTH-1:0] head_plus2;
  logic [QUEUE_DEPTH-1:0] tail_plus1;
  logic [QUEUE_DEPTH-1:0] tail_plus2;
  logic [QUEUE_DEPTH-1:0] tail_plus3;

  assign head_plus1 = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
  assign head_plus2 = {head_plus1[QUEUE_DEPTH-2:0], head_plus1[QUEUE_DEPTH-1]};
  assign tail_plus1 = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign tail_plus2 = {tail_plus1[QUEUE_DEPTH-2:0], tail_plus1[QUEUE_DEPTH-1]};
  assign tail_plus3 = {tail_plus2[QUEUE_DEPTH-2:0], tail_plus2[QUEUE_DEPTH-1]};

  // write targets
  logic [QUEUE_DEPTH-1:0] write2_target;
  logic [QUEUE_DEPTH-1:0] write0_target;
  logic [QUEUE_DEPTH-1:0] write1_target;

  assign write2_target = tail;
  assign write0_target = write2_valid ? tail_plus1 : tail;
  assign write1_target = write2_valid ? tail_plus2 : tail_plus1;

  // tail advance
  logic [1:0]             write_count;
  logic [QUEUE_DEPTH-1:0] tail_next;

  assign write_count = {1'b0, write2_valid} + {1'b0, write0_valid} + {1'b0, write1_valid};

  always_comb begin
    case (write_count)
      2'd0:    tail_next = tail;
      2'd1:    tail_next = tail_plus1;
      2'd2:    tail_next = tail_plus2;
      default: tail_next = tail_plus3;
    endcase
  end

  // head advance, prepared for both values of take_load
  logic [QUEUE_DEPTH-1:0] head_taken;
  logic [QUEUE_DEPTH-1:0] head_next;

  always_comb begin
    case (take_count)
      2'd1:    head_taken = head_plus1;
      2'd2:    head_taken = head_plus2;
      default: head_taken = head;
    endcase
  end

  assign head_next = take_load ? head_taken : head;

  // occupancy: add the writes, then remove the take
  logic [QUEUE_DEPTH+1:0] occupied_written;
  logic [QUEUE_DEPTH-1:0] occupied_kept;
  logic [QUEUE_DEPTH-1:0] occupied_taken;

  always_comb begin
    case (write_count)
      2'd0:    occupied_written = {2'b00, occupied};
      2'd1:    occupied_written = {1'b0, occupied, 1'b1};
      2'd2:    occupied_written = {occupied, 2'b11};
      default: occupied_written = {occupied[QUEUE_DEPTH-2:0], 3'b111};
    endcase
  end

  always_comb begin
    case (take_count)
      2'd1:    occupied_taken = occupied_written[QUEUE_DEPTH:1];
      2'd2:    occupied_taken = occupied_written[QUEUE_DEPTH+1:2];
      default: occupied_taken = occupied_written[QUEUE_DEPTH-1:0];
    endcase
  end

  assign occupied_kept = occupied_written[QUEUE_DEPTH-1:0];

  // Both next occupancies are stored and take_load is registered alone, so
  // it meets no logic before its flop. The choice is made after the flops,
  // where the candidate valids have time to spare.
  logic [QUEUE_DEPTH-1:0] occupied_if_kept;
  logic [QUEUE_DEPTH-1:0] occupied_if_taken;
  logic                   took;

  assign occupied = took ? occupied_if_taken : occupied_if_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head              <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
      tail              <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
      occupied_if_kept  <= '0;
      occupied_if_taken <= '0;
      took              <= 1'b0;
    end else begin
      head              <= head_next;
      tail              <= tail_next;
      occupied_if_kept  <= occupied_kept;
      occupied_if_taken <= occupied_taken;
      took              <= take_load;
    end
  end

  // Copies of the head, one per group of entry bits, each loaded like the
  // head. A single head fans out to every bit of every entry, which is too
  // slow for the candidate outputs.
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 28;

  logic [QUEUE_DEPTH-1:0] head_copy [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_head_copy
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_copy[g] <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
      end else begin
        head_copy[g] <= head_next;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] write0_entry;
  logic [ENTRY_WIDTH-1:0] write1_entry;
  logic [ENTRY_WIDTH-1:0] write2_entry;

  assign write0_entry = {write_tag, write0_last, write0_uop};
  assign write1_entry = {write_tag, write1_last, write1_uop};
  assign write2_entry = {write2_tag, 1'b1, write2_uop};

  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   select2;
    logic                   select0;
    logic                   select1;
    logic                   write_enable;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_next;
    logic [ENTRY_WIDTH-1:0] stored;

    assign select2      = write2_valid & write2_target[i];
    assign select0      = write0_valid & write0_target[i];
    assign select1      = write1_valid & write1_target[i];
    assign write_enable = select2 | select0 | select1;

    // Entries hold no reset, since occupancy alone says which are live.
    idu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      case (1'b1)
        select2: entry_next = write2_entry;
        select0: entry_next = write0_entry;
        default: entry_next = write1_entry;
      endcase
    end

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  // control fields from the head, micro-op bits from its copies
  logic [4:0]   cand0_control;
  logic [4:0]   cand1_control;
  logic [111:0] cand0_data;
  logic [111:0] cand1_data;

  always_comb begin
    cand0_control = '0;
    cand1_control = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      cand0_control = cand0_control | ({5{head[i]}} & entry[i][116:112]);
      cand1_control = cand1_control | ({5{head_plus1[i]}} & entry[i][116:112]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    logic [QUEUE_DEPTH-1:0] read0;
    logic [QUEUE_DEPTH-1:0] read1;
    logic [GROUP_BITS-1:0]  data0;
    logic [GROUP_BITS-1:0]  data1;

    assign read0 = head_copy[g];
    assign read1 = {head_copy[g][QUEUE_DEPTH-2:0], head_copy[g][QUEUE_DEPTH-1]};

    always_comb begin
      data0 = '0;
      data1 = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        data0 = data0 | ({GROUP_BITS{read0[i]}} & entry[i][g*GROUP_BITS +: GROUP_BITS]);
        data1 = data1 | ({GROUP_BITS{read1[i]}} & entry[i][g*GROUP_BITS +: GROUP_BITS]);
      end
    end

    assign cand0_data[g*GROUP_BITS +: GROUP_BITS] = data0;
    assign cand1_data[g*GROUP_BITS +: GROUP_BITS] = data1;
  end

  assign cand0_valid = occupied[0];
  assign cand0_tag   = cand0_control[4:1];
  assign cand0_last  = cand0_control[0];
  assign cand0_uop   = cand0_data;
  assign cand1_valid = occupied[1];
  assign cand1_tag   = cand1_control[4:1];
  assign cand1_last  = cand1_control[0];
  assign cand1_uop   = cand1_data;

endmodule
