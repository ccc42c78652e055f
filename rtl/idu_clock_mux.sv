// ============================================================================
// idu_clock_mux.sv
// Test clock select
// ============================================================================

module idu_clock_mux (
  input  logic clk0,      // selected when select is low
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no clock mux cell. The select is test_mode, which is static
  // in every mode, so a plain logic mux carries the clock without glitches.
  assign clk_out = select ? clk1 : clk0;

endmodule
