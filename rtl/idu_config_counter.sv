// ============================================================================
// idu_config_counter.sv
// Event counter with clear
// ============================================================================

module idu_config_counter #(
  parameter int INCREMENT_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       clear,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                count
);

  logic [31:0] increment_wide;

  assign increment_wide = {{(32 - INCREMENT_WIDTH){1'b0}}, increment};

  // A clear keeps the increment of its own cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= increment_wide;
    end else begin
      count <= count + increment_wide;
    end
  end

endmodule
