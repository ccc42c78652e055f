// ============================================================================
// idu_xprop_tb.sv
// Four-state reset simulation of idu_top
// ============================================================================

`timescale 1ps/1ps

module idu_xprop_tb;

  localparam int CLK_PS   = 1176;
  localparam int PCLK_PS  = 10000;
  localparam int RESET_PS = 40000;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] FUSED_PAIRS = 12'h010;
  localparam logic [31:0] NOP         = 32'hD503_201F;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Both clocks run from time 0 and both resets are held for exactly their
  // minimum length. The pclk phase is not a multiple of the clk period.
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #(PCLK_PS / 3);
    forever begin
      #(PCLK_PS / 2) pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         fetch_valid      = 1'b0;
  logic         fetch_ready;
  logic [255:0] fetch_instr      = '0;
  logic [47:0]  fetch_pc         = '0;
  logic [7:0]   fetch_slot_valid = '0;
  logic         rename_valid;
  logic         rename_ready     = 1'b1;
  logic [7:0]   rename_slot_valid;
  logic [895:0] rename_uop;
  logic         apb_psel         = 1'b0;
  logic         apb_penable      = 1'b0;
  logic         apb_pwrite       = 1'b0;
  logic [11:0]  apb_paddr        = '0;
  logic [31:0]  apb_pwdata       = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;
  logic [31:0]  scan_in          = '0;
  logic [31:0]  scan_out;

  idu_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_instr       (fetch_instr),
    .fetch_pc          (fetch_pc),
    .fetch_slot_valid  (fetch_slot_valid),
    .rename_valid      (rename_valid),
    .rename_ready      (rename_ready),
    .rename_slot_valid (rename_slot_valid),
    .rename_uop        (rename_uop),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  errors;
  bit  checking;

  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("XPROP %0t ps: %s is unknown (%s)", $time, name, value);
    end
  endtask

  // Control outputs after both resets have ended, on every edge of either clock.
  always @(posedge clk or posedge pclk) begin
    if (checking) begin
      if ($isunknown(fetch_ready)) begin
        report("fetch_ready", $sformatf("%h", fetch_ready));
      end
      if ($isunknown(rename_valid)) begin
        report("rename_valid", $sformatf("%h", rename_valid));
      end
      if ($isunknown(rename_slot_valid)) begin
        report("rename_slot_valid", $sformatf("%h", rename_slot_valid));
      end
      if ($isunknown(apb_pready)) begin
        report("apb_pready", $sformatf("%h", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        report("apb_pslverr", $sformatf("%h", apb_pslverr));
      end
      if ($isunknown(scan_out)) begin
        report("scan_out", $sformatf("%h", scan_out));
      end
    end
  end

  // APB read; prdata is checked in the completing cycle.
  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 50) begin
        $display("XPROP: read of %h never completes", address);
        errors++;
        break;
      end
    end
    if ($isunknown(apb_prdata)) begin
      report($sformatf("apb_prdata of %h", address), $sformatf("%h", apb_prdata));
    end
    $display("read %h: %h, pslverr %b, %0d wait states", address, apb_prdata, apb_pslverr, waits);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (fetch_ready === 1'b1);
    $display("fetch_ready high at %0d ps, %0d ps after the resets end", $time, $time - RESET_PS);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors   = 0;
    checking = 1'b0;

    #(RESET_PS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    apb_read(ID);
    apb_read(STATUS);
    apb_read(FUSED_PAIRS);

    // one bundle of NOPs once fetch is ready
    fork
      begin
        wait (fetch_ready === 1'b1);
        @(posedge clk);
        #1;
        fetch_valid      = 1'b1;
        fetch_instr      = {8{NOP}};
        fetch_slot_valid = 8'hFF;
        @(posedge clk);
        #1;
        fetch_valid      = 1'b0;
        fetch_slot_valid = 8'h00;
      end
      begin
        #(1_000_000);
        $display("XPROP: fetch_ready did not rise within 1 us of reset release");
        errors++;
      end
    join_any
    disable fork;

    // The bundle must come out, so that the outputs were seen moving.
    fork
      begin
        wait (rename_valid === 1'b1);
        $display("rename_valid high at %0d ps, slots %b", $time, rename_slot_valid);
      end
      begin
        repeat (50) @(posedge clk);
        $display("XPROP: no rename_valid within 50 cycles of the bundle");
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    apb_read(FUSED_PAIRS);

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown or missing values", errors);
    end
    $finish;
  end

endmodule
