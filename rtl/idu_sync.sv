// ============================================================================
// idu_sync.sv
// Two-flop synchronizer
// ============================================================================

module idu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,   // synchronous, active low
  input  logic d,         // asynchronous to clk
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The first stage has no reset, so that it tracks d during reset and the
  // output is valid from the first edge after release.
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_stage <= RESET_VALUE;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
