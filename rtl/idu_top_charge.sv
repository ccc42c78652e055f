// ============================================================================
// idu_top_charge.sv
// Admission charge of one row
// ============================================================================

module idu_top_charge (
  input  logic [4:0] total,        // micro-ops of the row, 0 to 24
  output logic [4:0] charge
);

  // An empty row carries no charge, so a bubble costs nothing.
  assign charge = (total == 5'd0) ? 5'd0 : ((total[4:3] == 2'b00) ? 5'd8 : total);

endmodule
