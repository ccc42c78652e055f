// ============================================================================
// idu_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

module idu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,  // raw reset pin, active low
  input  logic test_mode,      // bypass to the pin in test mode
  output logic reset_n         // asserted at once, released on clk
);

  logic release_first;
  logic release_second;
  logic test_mode_n;

  // Both stages are cleared by the pin, so assertion needs no clock edge and
  // the first stage feeds nothing but the second.
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      release_first <= 1'b0;
    end else begin
      release_first <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      release_second <= 1'b0;
    end else begin
      release_second <= release_first;
    end
  end

  // The bypass is built from kit cells because synthesis otherwise adds a
  // consensus term that puts the raw pin on every synchronous reset
  // whatever test_mode.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode_n),
    .A2 (release_second),
    .B1 (test_mode),
    .B2 (reset_n_async),
    .Y  (reset_n)
  );

endmodule
