// ============================================================================
// idu_top_rename.sv
// Rename output register
// ============================================================================

module idu_top_rename (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         take_load,
  input  logic [7:0]   slot_valid,
  input  logic [111:0] slot_uop [8],
  output logic         rename_valid,
  output logic [7:0]   rename_slot_valid,
  output logic [895:0] rename_uop
);

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rename_valid      <= 1'b0;
      rename_slot_valid <= '0;
    end else if (take_load) begin
      rename_valid      <= slot_valid[0];
      rename_slot_valid <= slot_valid;
    end
  end

  // ==========================================================================
  // Micro-ops
  // ==========================================================================

  // take_load is the last input of each gate enable, so rename_ready reaches
  // eight clock gates and not 896 flops.
  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic         slot_clk;
    logic         slot_enable;
    logic [111:0] slot_register;

    assign slot_enable = slot_valid[j] & take_load;

    idu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_register <= slot_uop[j];
    end

    assign rename_uop[112*j +: 112] = slot_register;
  end

endmodule
