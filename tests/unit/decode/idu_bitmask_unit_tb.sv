// ============================================================================
// idu_bitmask_unit_tb.sv
// Bitmask immediate against the model, every field value
// ============================================================================

module idu_bitmask_unit_tb;

  import idu_model_pkg::*;

  logic        sf;
  logic        wide_n;
  logic [5:0]  immr;
  logic [5:0]  imms;
  logic [63:0] mask;

  idu_dec_bitmask dut (
    .sf     (sf),
    .wide_n (wide_n),
    .immr   (immr),
    .imms   (imms),
    .mask   (mask)
  );

  // Only allocated fields are compared: the classifier makes every other
  // combination an UNDEF micro-op, which carries the instruction instead.
  initial begin
    logic [63:0] expected;
    int          checked;
    int          failures;

    checked  = 0;
    failures = 0;
    for (int value = 0; value < (1 << 14); value++) begin
      {sf, wide_n, immr, imms} = 14'(value);
      #1;
      if (!sf && wide_n) continue;
      if (!idu_model::bitmask(wide_n, imms, immr, sf, expected)) continue;
      checked++;
      if (mask !== expected) begin
        failures++;
        if (failures <= 10)
          $display("FAIL sf %0d N %0d immr %0d imms %0d: %016h, expected %016h", sf, wide_n, immr, imms,
                   mask, expected);
      end
    end

    $display("allocated field values %0d, failures %0d", checked, failures);
    if (failures != 0 || checked == 0) $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

endmodule
