// ============================================================================
// idu_top_bundle.sv
// Bundle input register and fetch broadcast
// ============================================================================

module idu_top_bundle (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         decode_hold,
  input  logic         capture,

  // fetch pins and configuration copies
  input  logic [255:0] fetch_instr,
  input  logic [47:0]  fetch_pc,
  input  logic [7:0]   fetch_slot_valid,
  input  logic [3:0]   fuse_en,
  input  logic [1:0]   crack_mode,

  // F1 broadcast, one entry per tile
  output logic         row_valid,
  output logic [31:0]  instr [8],
  output logic [7:0]   instr_valid,
  output logic [31:0]  next_instr [8],
  output logic [7:0]   next_valid,
  output logic [47:0]  bundle_pc,
  output logic [3:0]   row_fuse_en,
  output logic [1:0]   row_crack_mode
);

  // ==========================================================================
  // Slot valid bits
  // ==========================================================================

  // The valid bits carry the reset and the hold, so the data below needs
  // neither and loads only on an accepted bundle.
  logic [7:0] slot_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else if (!decode_hold) begin
      slot_valid <= capture ? fetch_slot_valid : 8'h00;
    end
  end

  // ==========================================================================
  // Bundle data
  // ==========================================================================

  logic         data_clk;
  logic [255:0] bundle_instr;

  idu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bundle_instr   <= fetch_instr;
    bundle_pc      <= fetch_pc;
    row_fuse_en    <= fuse_en;
    row_crack_mode <= crack_mode;
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  assign row_valid   = |slot_valid;
  assign instr_valid = slot_valid;
  assign next_valid  = {1'b0, slot_valid[7:1]};

  for (genvar n = 0; n < 8; n++) begin : g_slot
    assign instr[n] = bundle_instr[32*n +: 32];
    if (n < 7) begin : g_next
      assign next_instr[n] = bundle_instr[32*(n+1) +: 32];
    end else begin : g_last
      assign next_instr[n] = 32'h0;
    end
  end

endmodule
