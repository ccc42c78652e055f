// ============================================================================
// idu_top.sv
// Eight-wide decoder top level
// ============================================================================

module idu_top (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // fetch bundle
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_instr,
  input  logic [47:0]  fetch_pc,
  input  logic [7:0]   fetch_slot_valid,

  // rename slots
  output logic         rename_valid,
  input  logic         rename_ready,
  output logic [7:0]   rename_slot_valid,
  output logic [895:0] rename_uop,

  // APB3 slave
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

endmodule
