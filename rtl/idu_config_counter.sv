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

  logic [INCREMENT_WIDTH-1:0] increment_registered;
  logic [31:0]                increment_wide;
  logic [32:0]                sum;

  // The increment is registered first, so that the adder is the only logic
  // in front of the count and the control logic's path ends at a flop.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment_registered <= '0;
    end else begin
      increment_registered <= increment;
    end
  end

  assign increment_wide = {{(32 - INCREMENT_WIDTH){1'b0}}, increment_registered};
  assign sum            = {1'b0, count} + {1'b0, increment_wide};

  // A clear keeps the increment of its own cycle, so no event is lost. A
  // carry out of bit 31 holds the count at all ones until a clear.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= increment_wide;
    end else begin
      count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
