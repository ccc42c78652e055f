// ============================================================================
// idu_top_charge.sv
// Admission charge of one row
// ============================================================================

module idu_top_charge (
  input  logic [4:0] total,        // micro-ops of the row, 0 to 24
  input  logic [3:0] three_count,  // three-micro-op cracks, 0 to 8
  output logic [6:0] charge
);

  // An empty row carries no charge, so a bubble costs nothing.
  logic [4:0] floor_total;

  assign floor_total = (total[4:3] == 2'b00) ? 5'd8 : total;
  assign charge      = (total == 5'd0) ? 7'd0 : ({2'b00, floor_total} + {three_count, 3'b000});

endmodule
