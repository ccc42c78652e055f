// ============================================================================
// idu_clock_reset.sv
// APB clock select and reset synchronizers
// ============================================================================

module idu_clock_reset (
  input  logic clk,
  input  logic rst_n,          // raw core reset, asynchronous, active low
  input  logic pclk,
  input  logic presetn,        // raw APB reset, asynchronous, active low
  input  logic test_mode,
  // Every reset here is synchronous behind each scan flop's mux, so shift
  // needs no reset override and scan_en has no load in this module.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic apb_clk,        // pclk, or clk when test_mode is high (idu_clock_mux)
  output logic core_reset_n,   // synchronous to clk, from idu_reset_sync
  output logic apb_reset_n     // synchronous to apb_clk, from idu_reset_sync
);

  // APB clock
  idu_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // core reset
  idu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  // APB reset
  idu_reset_sync u_apb_reset_sync (
    .clk           (apb_clk),
    .reset_n_async (presetn),
    .test_mode     (test_mode),
    .reset_n       (apb_reset_n)
  );

endmodule
