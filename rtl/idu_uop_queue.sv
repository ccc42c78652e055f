// ============================================================================
// idu_uop_queue.sv
// Per-slot queue of instruction entries
// ============================================================================

module idu_uop_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset_n,       // synchronous, active low
  input  logic         scan_en,       // test enable of its clock gates

  // instruction entering at the end of D3
  input  logic         write_valid,
  input  logic [111:0] write_uop0,
  input  logic [111:0] write_uop1,
  input  logic [4:0]   write_base,
  input  logic [11:0]  write_increment,

  // head advance; take_load is the late signal of the single-cycle loop
  input  logic [1:0]   take_pop,      // 0, 1 or 2
  input  logic         take_load,

  // the two oldest entries
  output logic [111:0] cand0_uop0,
  output logic [111:0] cand0_uop1,
  output logic [4:0]   cand0_base,
  output logic [11:0]  cand0_increment,
  output logic [111:0] cand1_uop0,
  output logic [111:0] cand1_uop1,
  output logic [4:0]   cand1_base,
  output logic [11:0]  cand1_increment
);

  localparam int ENTRY_WIDTH = 241;
  localparam int GROUPS      = 8;
  localparam int GROUP_BITS  = 31;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // One-hot head and tail, so the read is an AND-OR and an advance is a
  // rotate. The top mirrors the occupancy and never writes a full queue.
  logic [QUEUE_DEPTH-1:0] head;
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] head_plus1;
  logic [QUEUE_DEPTH-1:0] head_plus2;
  logic [QUEUE_DEPTH-1:0] head_taken;
  logic [QUEUE_DEPTH-1:0] head_next;
  logic [QUEUE_DEPTH-1:0] tail_next;

  assign head_plus1 = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
  assign head_plus2 = {head_plus1[QUEUE_DEPTH-2:0], head_plus1[QUEUE_DEPTH-1]};
  assign tail_next  = write_valid ? {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]} : tail;

  always_comb begin
    case (take_pop)
      2'd1:    head_taken = head_plus1;
      2'd2:    head_taken = head_plus2;
      default: head_taken = head;
    endcase
  end

  assign head_next = take_load ? head_taken : head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
      tail <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  // Copies of the head, one per group of entry bits, each loaded like the
  // head, because one head would drive every bit of every entry.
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

  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] entry [QUEUE_DEPTH];

  assign write_entry = {write_increment, write_base, write_uop1, write_uop0};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   write_enable;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    assign write_enable = write_valid & tail[i];

    // Entries hold no reset, since the top's mirror says which are live.
    idu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry[i] = stored;
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic [GROUPS*GROUP_BITS-1:0] cand0_data;
  logic [GROUPS*GROUP_BITS-1:0] cand1_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    localparam int LOW   = g * GROUP_BITS;
    localparam int WIDTH = (LOW + GROUP_BITS > ENTRY_WIDTH) ? ENTRY_WIDTH - LOW : GROUP_BITS;

    logic [QUEUE_DEPTH-1:0] read0;
    logic [QUEUE_DEPTH-1:0] read1;
    logic [WIDTH-1:0]       data0;
    logic [WIDTH-1:0]       data1;

    assign read0 = head_copy[g];
    assign read1 = {head_copy[g][QUEUE_DEPTH-2:0], head_copy[g][QUEUE_DEPTH-1]};

    always_comb begin
      data0 = '0;
      data1 = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        data0 = data0 | ({WIDTH{read0[i]}} & entry[i][LOW +: WIDTH]);
        data1 = data1 | ({WIDTH{read1[i]}} & entry[i][LOW +: WIDTH]);
      end
    end

    assign cand0_data[LOW +: WIDTH] = data0;
    assign cand1_data[LOW +: WIDTH] = data1;

    if (WIDTH < GROUP_BITS) begin : g_pad
      assign cand0_data[LOW + WIDTH +: GROUP_BITS - WIDTH] = '0;
      assign cand1_data[LOW + WIDTH +: GROUP_BITS - WIDTH] = '0;
    end
  end

  assign cand0_uop0      = cand0_data[111:0];
  assign cand0_uop1      = cand0_data[223:112];
  assign cand0_base      = cand0_data[228:224];
  assign cand0_increment = cand0_data[240:229];
  assign cand1_uop0      = cand1_data[111:0];
  assign cand1_uop1      = cand1_data[223:112];
  assign cand1_base      = cand1_data[228:224];
  assign cand1_increment = cand1_data[240:229];

endmodule
