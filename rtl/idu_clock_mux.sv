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

  logic select_n;

  // The kit has no clock mux cell. An AND-OR of kit cells is used instead,
  // which is glitch-free because the select (test_mode) is static. The cells
  // are instantiated because synthesis otherwise adds the consensus term
  // clk0 & clk1, through which both clocks reach clk_out whatever the select.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
