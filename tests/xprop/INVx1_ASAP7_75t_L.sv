// ============================================================================
// INVx1_ASAP7_75t_L.sv
// Simulation model of a kit LVT cell
// ============================================================================

// The kit ships Verilog models for its RVT cells only.

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
