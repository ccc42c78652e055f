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

  // asynchronous clear stage
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      release_first <= 1'b0;
    end else begin
      release_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    release_second <= release_first;
  end

  // The first stage also gates the output, so assertion needs no clock edge
  // and only that stage takes the pin on an asynchronous clear.
  assign reset_n = test_mode ? reset_n_async : (release_first & release_second);

endmodule
