// ============================================================================
// idu_replay_tb.sv
// Top-level trace of admission and queues for the drain replay
// ============================================================================

`timescale 1ns/1ps

module idu_replay_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [255:0] fetch_instr;
  logic [47:0]  fetch_pc;
  logic [7:0]   fetch_slot_valid;
  logic         rename_valid;
  logic         rename_ready;
  logic [7:0]   rename_slot_valid;
  logic [895:0] rename_uop;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [31:0]  scan_out;

  idu_top u_dut (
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
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h000),
    .apb_pwdata        (32'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (32'h0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks and settings
  // ==========================================================================

  initial clk = 1'b0;
  always #0.588 clk = ~clk;

  initial pclk = 1'b0;
  always #5 pclk = ~pclk;

  int cycles;
  int ready_percent;
  int valid_percent;
  int pair_percent;
  int writeback_percent;
  int single_percent;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Only forms that never fuse are sent, so the replay needs no pair
  // detector: ADD, LDP, LDP with writeback and LDR with writeback. The
  // registers differ, so that no form is unpredictable.
  function automatic logic [31:0] instruction();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < pair_percent) begin
      return 32'hA940_0000 | ({25'b0, 7'($urandom)} << 15) | (32'd2 << 10) | (32'd3 << 5) | 32'd1;
    end
    if (pick < pair_percent + writeback_percent) begin
      return 32'hA9C0_0000 | ({25'b0, 7'($urandom)} << 15) | (32'd2 << 10) | (32'd3 << 5) | 32'd1;
    end
    if (pick < pair_percent + writeback_percent + single_percent) begin
      return 32'hF840_0C00 | ({23'b0, 9'($urandom)} << 12) | (32'd3 << 5) | 32'd1;
    end
    return 32'h9100_0000 | ({20'b0, 12'($urandom)} << 10) | (32'd5 << 5) | 32'd4;
  endfunction

  // The first twelve bundles are eight ADDs each, offered behind a stall of
  // rename in cycles 2 to 20 after the first capture, so that every queue
  // fills to eight entries before the random traffic starts.
  localparam int FILL_ROWS = 12;

  int sent;
  int first_capture;

  task automatic next_bundle();
    for (int slot = 0; slot < 8; slot++) begin
      if (sent < FILL_ROWS) begin
        fetch_instr[32*slot +: 32] = 32'h9100_0000 | ({20'b0, 12'($urandom)} << 10) | (32'd5 << 5) | 32'd4;
        fetch_slot_valid[slot]     = 1'b1;
      end else begin
        fetch_instr[32*slot +: 32] = instruction();
        fetch_slot_valid[slot]     = ($urandom_range(0, 99) < valid_percent);
      end
    end
    fetch_pc = fetch_pc + 48'd32;
    sent++;
  endtask

  // ==========================================================================
  // Trace
  // ==========================================================================

  // The take of each cycle is read inside the top, since the rename output
  // register shows it only a cycle later and holds it while rename stalls.
  int cycle;
  int taken;
  bit accepted;

  assign taken = u_dut.take_load ? $countones(u_dut.take_valid) : 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    accepted = rst_n && fetch_valid && fetch_ready;
    if (accepted && first_capture < 0) first_capture = cycle;
    if (accepted) begin
      $display("C %0d %b %h", cycle, fetch_slot_valid, fetch_instr);
    end
    $display("T %0d %b %b %0d", cycle, fetch_ready, rename_ready, taken);
  end

  // ==========================================================================
  // Queue occupancy
  // ==========================================================================

  // Each tile's queue is counted from its writes and pops, after the pops of
  // the same edge. No hold guards the queues any more, so a write into a full
  // one would overwrite its oldest entry. +queue_depth lowers the judged
  // depth below the built one, where a full write must then be seen.
  logic [7:0] queue_write;
  logic [1:0] queue_pop [8];
  int         queue_depth;
  int         occupancy [8];
  int         most_entries;
  int         full_writes;

  assign queue_write[0] = u_dut.u_tile0.u_queue.write_valid;
  assign queue_write[1] = u_dut.u_tile1.u_queue.write_valid;
  assign queue_write[2] = u_dut.u_tile2.u_queue.write_valid;
  assign queue_write[3] = u_dut.u_tile3.u_queue.write_valid;
  assign queue_write[4] = u_dut.u_tile4.u_queue.write_valid;
  assign queue_write[5] = u_dut.u_tile5.u_queue.write_valid;
  assign queue_write[6] = u_dut.u_tile6.u_queue.write_valid;
  assign queue_write[7] = u_dut.u_tile7.u_queue.write_valid;

  assign queue_pop[0] = u_dut.u_tile0.u_queue.take_load ? u_dut.u_tile0.u_queue.take_pop : 2'd0;
  assign queue_pop[1] = u_dut.u_tile1.u_queue.take_load ? u_dut.u_tile1.u_queue.take_pop : 2'd0;
  assign queue_pop[2] = u_dut.u_tile2.u_queue.take_load ? u_dut.u_tile2.u_queue.take_pop : 2'd0;
  assign queue_pop[3] = u_dut.u_tile3.u_queue.take_load ? u_dut.u_tile3.u_queue.take_pop : 2'd0;
  assign queue_pop[4] = u_dut.u_tile4.u_queue.take_load ? u_dut.u_tile4.u_queue.take_pop : 2'd0;
  assign queue_pop[5] = u_dut.u_tile5.u_queue.take_load ? u_dut.u_tile5.u_queue.take_pop : 2'd0;
  assign queue_pop[6] = u_dut.u_tile6.u_queue.take_load ? u_dut.u_tile6.u_queue.take_pop : 2'd0;
  assign queue_pop[7] = u_dut.u_tile7.u_queue.take_load ? u_dut.u_tile7.u_queue.take_pop : 2'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 8; n++) begin
        if (int'(queue_pop[n]) > occupancy[n]) begin
          $display("U %0d %0d %0d %0d", cycle, n, occupancy[n], queue_pop[n]);
          occupancy[n] = 0;
        end else begin
          occupancy[n] -= int'(queue_pop[n]);
        end
        if (queue_write[n]) begin
          if (occupancy[n] >= queue_depth) begin
            $display("F %0d %0d %0d", cycle, n, occupancy[n]);
            full_writes++;
          end
          occupancy[n]++;
        end
        if (occupancy[n] > most_entries) most_entries = occupancy[n];
      end
    end
  end

  final $display("Q %0d %0d %0d", queue_depth, most_entries, full_writes);

  // A refused bundle stays on the pins unchanged, so the next one is only
  // offered after the edge that took the last.
  always @(negedge clk) begin
    if (accepted) begin
      next_bundle();
    end
    if (first_capture >= 0 && cycle >= first_capture + 2 && cycle <= first_capture + 20) begin
      rename_ready <= 1'b0;
    end else begin
      rename_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 8000;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 80;
    if (!$value$plusargs("pair=%d", pair_percent)) pair_percent = 40;
    if (!$value$plusargs("writeback=%d", writeback_percent)) writeback_percent = 10;
    if (!$value$plusargs("single=%d", single_percent)) single_percent = 10;
    if (!$value$plusargs("queue_depth=%d", queue_depth)) queue_depth = u_dut.u_tile0.QUEUE_DEPTH;
    most_entries = 0;
    full_writes  = 0;
    for (int n = 0; n < 8; n++) occupancy[n] = 0;

    cycle            = 0;
    sent             = 0;
    first_capture    = -1;
    rst_n            = 1'b0;
    presetn          = 1'b0;
    fetch_valid      = 1'b0;
    fetch_pc         = 48'h0;
    fetch_instr      = '0;
    fetch_slot_valid = '0;
    rename_ready     = 1'b1;

    repeat (40) @(posedge clk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    next_bundle();
    fetch_valid = 1'b1;

    repeat (cycles) @(posedge clk);
    $finish;
  end

endmodule
