// ============================================================================
// ICGx1_ASAP7_75t_L.sv
// Simulation model of the kit's LVT clock gate
// ============================================================================

// The kit ships Verilog models for its RVT cells only, so the LVT clock gate
// that idu_clock_gate instantiates needs this model in simulation and lint.
// It follows the cell's function: a latch open while CLK is low holds
// ENA or SE, and GCLK is CLK gated by the latch.

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
