// ============================================================================
// idu_tb.sv
// Self-checking top-level testbench of idu_top
// ============================================================================

`timescale 1ns/1ps

module idu_tb;

  import idu_asm_pkg::*;
  import idu_model_pkg::*;
  import idu_stim_pkg::*;

  // ==========================================================================
  // Limits taken from the specification
  // ==========================================================================

  localparam int LATENCY_BOUND = 8;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  APB_WAIT_LIMIT   = 40;
  localparam int  STALL_LIMIT      = 400;
  localparam int  MAX_ERRORS       = 5;
  localparam int  SCENARIOS        = 16;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [255:0] fetch_instr;
  logic [47:0]  fetch_pc;
  logic [7:0]   fetch_slot_valid;
  logic         rename_valid;
  logic         rename_ready;
  logic [7:0]   rename_slot_valid;
  logic [895:0] rename_uop;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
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
  // Run settings
  // ==========================================================================

  string    test_name;
  int       seed;
  real      clk_period_ns;
  real      pclk_period_ns;
  real      pclk_phase_ns;
  longint   cycle_limit;

  initial begin
    clk_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk_period_ns = 10.0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_phase_ns = real'((seed * 1237) % 10000) / 1000.0;
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int unsigned errors;
  longint      cycle;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  // tests act on the falling edge, the monitor samples on the rising edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // ==========================================================================
  // Configuration as seen from the APB side
  // ==========================================================================

  logic [3:0] reg_fuse_en;
  logic [1:0] reg_crack_mode;

  // configurations that rows may use, oldest first; rows move forward only
  idu_cfg_t   cfg_hist [$];
  longint     cfg_due [$];
  int         cfg_cur;

  function automatic idu_cfg_t reg_cfg();
    idu_cfg_t cfg;
    cfg.fuse_en = reg_fuse_en;
    cfg.crack_mode = reg_crack_mode;
    return cfg;
  endfunction

  function automatic void cfg_push();
    cfg_hist.push_back(reg_cfg());
    cfg_due.push_back(-1);
  endfunction

  function automatic void cfg_restart();
    cfg_hist.delete();
    cfg_due.delete();
    cfg_push();
    cfg_cur = 0;
  endfunction

  // ==========================================================================
  // Fetch driver
  // ==========================================================================

  class stim_item;
    idu_bundle_t bundle;
    int          gap;
    bit          bound;
    int          scenario;
  endclass

  class accepted_item;
    idu_bundle_t bundle;
    longint      capture;
    bit          bound;
    int          scenario;
    int          number;
    idu_row      rows [int];
  endclass

  stim_item  stim_q [$];
  stim_item  offer;
  bit        offering;
  int        gap_left;
  bit        fetch_taken;

  function automatic void send(input idu_bundle_t bundle, input int gap = 0, input bit bound = 1,
                               input int scenario = 0);
    stim_item item;
    item = new();
    item.bundle = bundle;
    item.gap = gap;
    item.bound = bound;
    item.scenario = scenario;
    stim_q.push_back(item);
  endfunction

  function automatic void drive_bundle(input idu_bundle_t bundle);
    for (int i = 0; i < 8; i++) fetch_instr[32 * i +: 32] = bundle.instr[i];
    fetch_pc = bundle.pc;
    fetch_slot_valid = bundle.slot_valid;
  endfunction

  // fetch_valid stays high with steady data until the bundle is taken
  always @(negedge clk) begin
    if (offering && fetch_taken) begin
      offering = 1'b0;
      offer = null;
    end
    fetch_taken = 1'b0;
    if (!offering && stim_q.size() > 0) begin
      if (gap_left < 0) gap_left = stim_q[0].gap;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offer = stim_q.pop_front();
        offering = 1'b1;
        gap_left = -1;
        drive_bundle(offer.bundle);
      end
    end
    fetch_valid = offering;
    if (!offering) begin
      fetch_instr = {8{$urandom}};
      fetch_slot_valid = 8'($urandom);
    end
  end

  // ==========================================================================
  // Rename side
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rename_ready = 1'b1;
      READY_RANDOM: rename_ready = ($urandom % 100) < ready_percent;
      default:      rename_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    logic [111:0] uop;
    longint       load_edge;
    int           rank;
  } out_item_t;

  idu_model     model;
  accepted_item acc_q [$];
  out_item_t    out_q [$];
  int           accepted_count;
  longint       last_progress;
  bit           monitor_on;
  bit           final_pass;

  // rename output register as last sampled
  bit           out_pending;
  logic [7:0]   out_slot_valid;
  logic [895:0] out_uop;
  longint       out_load_edge;

  // counts of the model since the last counter clear
  longint unsigned model_fused;
  longint unsigned model_cracked;

  // latency and rate figures
  int           worst_latency [SCENARIOS];
  longint       uops_by_scenario [SCENARIOS];
  int           worst_bound_latency;
  bit           window_on;
  longint       window_cycles;
  longint       window_uops;
  longint       window_instructions;
  longint       slot_uops [8];

  // core reset as last sampled
  bit           core_reset_seen;
  longint       core_reset_edges;

  function automatic void init_scoreboard();
    model = new();
    acc_q.delete();
    out_q.delete();
    accepted_count = 0;
    last_progress = 0;
    monitor_on = 1'b0;
    final_pass = 1'b0;
    out_pending = 1'b0;
    out_slot_valid = '0;
    out_uop = '0;
    out_load_edge = 0;
    model_fused = 0;
    model_cracked = 0;
    for (int i = 0; i < SCENARIOS; i++) begin
      worst_latency[i] = -1;
      uops_by_scenario[i] = 0;
    end
    worst_bound_latency = -1;
    window_on = 1'b0;
    window_cycles = 0;
    window_uops = 0;
    window_instructions = 0;
    for (int i = 0; i < 8; i++) slot_uops[i] = 0;
    core_reset_seen = 1'b0;
    core_reset_edges = 0;
  endfunction

  function automatic string bundle_text(input idu_bundle_t bundle);
    string text;
    text = $sformatf("pc %012h valid %08b", bundle.pc, bundle.slot_valid);
    for (int i = 0; i < 8; i++) text = {text, $sformatf(" %08h", bundle.instr[i])};
    return text;
  endfunction

  function automatic idu_row row_of(input accepted_item item, input int index);
    if (!item.rows.exists(index)) item.rows[index] = model.expand(item.bundle, cfg_hist[index]);
    return item.rows[index];
  endfunction

  function automatic bit uop_equal(input idu_exp_t expected, input logic [111:0] actual);
    return ((expected.uop ^ actual) & expected.care) == '0;
  endfunction

  // number of leading micro-ops of the output that agree with a row
  function automatic int agreed(input idu_row row);
    int count;
    count = 0;
    while (count < row.uops.size() && count < out_q.size()) begin
      if (!uop_equal(row.uops[count], out_q[count].uop)) break;
      count++;
    end
    return count;
  endfunction

  function automatic void report_mismatch(input accepted_item item);
    idu_row row;
    row = row_of(item, cfg_cur);
    $display("MISMATCH bundle %0d captured at cycle %0d: %s", item.number, item.capture,
             bundle_text(item.bundle));
    for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
      $display("  configuration %0d: FUSE_EN %h CRACK_MODE %h", c, cfg_hist[c].fuse_en,
               cfg_hist[c].crack_mode);
    end
    for (int i = 0; i < row.uops.size() || i < out_q.size(); i++) begin
      if (i > 24) break;
      $display("  %2d expected %s  actual %s", i,
               (i < row.uops.size()) ? $sformatf("slot %0d.%0d %028h/%028h", row.uops[i].slot,
                                                 row.uops[i].index, row.uops[i].uop,
                                                 row.uops[i].care) : "none",
               (i < out_q.size()) ? $sformatf("%028h", out_q[i].uop) : "none");
    end
  endfunction

  function automatic void retire(input accepted_item item, input idu_row row);
    int latency;
    for (int i = 0; i < row.uops.size(); i++) begin
      latency = int'(out_q[0].load_edge - item.capture);
      if (latency > worst_latency[item.scenario]) worst_latency[item.scenario] = latency;
      uops_by_scenario[item.scenario]++;
      if (item.bound) begin
        if (latency > worst_bound_latency) worst_bound_latency = latency;
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("latency %0d over %0d: bundle %0d micro-op %0d (slot %0d), %s", latency,
                         LATENCY_BOUND, item.number, i, row.uops[i].slot,
                         bundle_text(item.bundle)));
        end
      end
      void'(out_q.pop_front());
    end
    model_fused += row.fused;
    model_cracked += row.cracked;
  endfunction

  // match the oldest bundles against the output, trying newer configurations only when older
  // ones can no longer match
  function automatic void scoreboard_step();
    while (acc_q.size() > 0) begin
      accepted_item item;
      idu_row       row;
      int           matched;
      bit           waiting;
      item = acc_q[0];
      matched = -1;
      waiting = 1'b0;
      for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
        int count;
        row = row_of(item, c);
        count = agreed(row);
        if (count == row.uops.size()) begin
          matched = c;
          break;
        end
        if (count == out_q.size() && !final_pass) begin
          waiting = 1'b1;
          break;
        end
      end
      if (matched < 0) begin
        if (!waiting) begin
          report_mismatch(item);
          fail($sformatf("micro-op stream differs from the model at bundle %0d", item.number));
          acc_q.delete();
          out_q.delete();
        end
        return;
      end
      for (int later = matched + 1; later < cfg_hist.size(); later++) begin
        if (cfg_due[later] >= 0 && item.capture > cfg_due[later]) begin
          fail($sformatf("bundle %0d captured at cycle %0d used configuration %0d, not %0d due at %0d",
                         item.number, item.capture, matched, later, cfg_due[later]));
        end
      end
      cfg_cur = matched;
      retire(item, row_of(item, matched));
      void'(acc_q.pop_front());
    end
    if (out_q.size() > 0) begin
      fail($sformatf("%0d micro-ops out with no bundle left to match: first %028h", out_q.size(),
                     out_q[0].uop));
      out_q.delete();
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (monitor_on) begin
      sample_core_reset();
      sample_fetch();
      sample_rename();
      scoreboard_step();
      if (window_on) window_cycles++;
      if (acc_q.size() == 0 || rename_valid) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT && rename_ready) begin
        fail($sformatf("no output for %0d cycles with %0d bundles waiting", STALL_LIMIT,
                       acc_q.size()));
        last_progress = cycle;
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d core cycles", cycle_limit));
      end_run();
    end
  end

  function automatic void sample_core_reset();
    if (!rst_n) begin
      core_reset_edges++;
      if (fetch_ready) fail("fetch_ready high during core reset");
    end
    if (!rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
    end
    if (rst_n && core_reset_seen) begin
      core_reset_release();
    end
  endfunction

  function automatic void sample_fetch();
    if (fetch_valid && fetch_ready) begin
      accepted_item item;
      item = new();
      item.bundle = offer.bundle;
      item.capture = cycle;
      item.bound = offer.bound;
      item.scenario = offer.scenario;
      item.number = accepted_count++;
      acc_q.push_back(item);
      fetch_taken = 1'b1;
      if (window_on) window_instructions += $countones(offer.bundle.slot_valid);
    end
  endfunction

  function automatic void sample_rename();
    if (!rst_n || core_reset_seen) begin
      out_pending = 1'b0;
      return;
    end
    if (out_pending) begin
      if (!rename_valid) fail("rename_valid fell while rename was not ready");
      else if (rename_slot_valid != out_slot_valid || rename_uop != out_uop)
        fail("rename slots changed while rename was not ready");
    end
    if (rename_valid) begin
      if (!out_pending) begin
        out_load_edge = cycle - 1;
        if (rename_slot_valid == 8'h00) fail("rename_valid high with no slot valid");
        if ((rename_slot_valid & (rename_slot_valid + 8'h01)) != 8'h00)
          fail($sformatf("rename slots not packed from slot 0: %08b", rename_slot_valid));
      end
      out_slot_valid = rename_slot_valid;
      out_uop = rename_uop;
      out_pending = !rename_ready;
      if (rename_ready) begin
        for (int i = 0; i < 8; i++) begin
          if (rename_slot_valid[i]) begin
            out_item_t item;
            item.uop = rename_uop[112 * i +: 112];
            item.load_edge = out_load_edge;
            item.rank = i;
            out_q.push_back(item);
            slot_uops[i]++;
            if (window_on) window_uops++;
          end
        end
      end
    end
  endfunction

  // in-flight bundles are lost in a core reset; what was already out must still be right
  function automatic void core_reset_release();
    core_reset_seen = 1'b0;
    if (acc_q.size() > 0 && out_q.size() > 0) begin
      bit partial_ok;
      partial_ok = 1'b0;
      for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
        if (agreed(row_of(acc_q[0], c)) == out_q.size()) partial_ok = 1'b1;
      end
      if (!partial_ok) begin
        report_mismatch(acc_q[0]);
        fail("micro-ops out before core reset differ from the model");
      end
    end
    acc_q.delete();
    out_q.delete();
    cfg_restart();
    model_fused = 0;
    model_cracked = 0;
  endfunction

  // ==========================================================================
  // APB driver
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_FUSE_EN     = 12'h004;
  localparam logic [11:0] REG_CRACK_MODE  = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00c;
  localparam logic [11:0] REG_FUSED_PAIRS = 12'h010;
  localparam logic [11:0] REG_CRACKED     = 12'h014;

  bit apb_busy;
  bit apb_active;

  always @(negedge pclk) begin
    if (!apb_active) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready) fail("apb_pready high during APB reset");
  end

  // one transfer; wait_limit bounds the access phase in pclk cycles
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int waits,
                            input int wait_limit = APB_WAIT_LIMIT);
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    if (write) apb_write_issued(addr, wdata);
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      waits++;
      if (waits > wait_limit) begin
        fail($sformatf("APB access to %03h waited over %0d pclk cycles", addr, wait_limit));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (write && apb_pready && !slverr) apb_write_done(addr, wdata);
    apb_active = 1'b0;
    apb_busy = 1'b0;
  endtask

  function automatic void apb_write_issued(input logic [11:0] addr, input logic [31:0] wdata);
    if (addr == REG_FUSE_EN || addr == REG_CRACK_MODE) begin
      idu_cfg_t cfg;
      cfg = reg_cfg();
      if (addr == REG_FUSE_EN) cfg.fuse_en = wdata[3:0];
      else cfg.crack_mode = wdata[1:0];
      cfg_hist.push_back(cfg);
      cfg_due.push_back(-1);
    end
  endfunction

  // rows captured after the write completes must use the new value
  function automatic void apb_write_done(input logic [11:0] addr, input logic [31:0] wdata);
    if (addr == REG_FUSE_EN) reg_fuse_en = wdata[3:0];
    if (addr == REG_CRACK_MODE) reg_crack_mode = wdata[1:0];
    if (addr == REG_FUSE_EN || addr == REG_CRACK_MODE) cfg_due[cfg_due.size() - 1] = cycle;
    if (addr == REG_FUSED_PAIRS) model_fused = 0;
    if (addr == REG_CRACKED) model_cracked = 0;
  endfunction

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    int waits;
    apb_access(1'b1, addr, wdata, rdata, slverr, waits);
    if (slverr) fail($sformatf("APB write to %03h ended with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    int waits;
    apb_access(1'b0, addr, 32'h0, rdata, slverr, waits);
    if (slverr) fail($sformatf("APB read of %03h ended with pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hffffffff);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (((rdata ^ expected) & mask) != 0)
      fail($sformatf("APB %03h read %08h, expected %08h", addr, rdata, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both(input int pclk_cycles);
    #($urandom % 1000 * 0.001);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(pclk_cycles);
    presetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic drain(input int limit = 3000);
    int waited;
    waited = 0;
    while ((stim_q.size() > 0 || offering || acc_q.size() > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (acc_q.size() > 0) begin
      final_pass = 1'b1;
      wait_cycles(2);
      final_pass = 1'b0;
    end
    if (stim_q.size() > 0 || offering || acc_q.size() > 0)
      fail($sformatf("traffic did not drain in %0d cycles: %0d to send, %0d bundles open",
                     limit, stim_q.size(), acc_q.size()));
  endtask

  task automatic check_counters();
    apb_expect(REG_FUSED_PAIRS, 32'(model_fused));
    apb_expect(REG_CRACKED, 32'(model_cracked));
  endtask

  task automatic open_window();
    window_cycles = 0;
    window_uops = 0;
    window_instructions = 0;
    window_on = 1'b1;
  endtask

  task automatic close_window();
    window_on = 1'b0;
  endtask

  function automatic longint per_kilocycle(input longint count);
    if (window_cycles == 0) return 0;
    return count * 1000 / window_cycles;
  endfunction

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic init_signals();
    rst_n = 1'b0;
    presetn = 1'b0;
    fetch_valid = 1'b0;
    fetch_instr = '0;
    fetch_pc = '0;
    fetch_slot_valid = '0;
    rename_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    cycle_limit = 20000;
    stim_q.delete();
    offer = null;
    offering = 1'b0;
    gap_left = -1;
    fetch_taken = 1'b0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    apb_busy = 1'b0;
    apb_active = 1'b0;
    reg_fuse_en = 4'hf;
    reg_crack_mode = 2'h3;
    cfg_restart();
    init_scoreboard();
  endtask

  task automatic power_on();
    wait_pclk(6);
    presetn = 1'b1;
    rst_n = 1'b1;
    monitor_on = 1'b1;
    ready_mode = READY_ALWAYS;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    repeat (60) send(peak_row(), 0, 1, 0);
    wait_cycles(40);
    open_window();
    for (int i = 0; i < 1000; i++) send(peak_row(), 0, 1, 0);
    wait_cycles(1000);
    close_window();
    drain();
    $display("FIGURE uops_per_kilocycle %0d", per_kilocycle(window_uops));
    check_counters();
  endtask

  initial begin
    init_signals();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("seed")) void'($urandom(seed));
    power_on();
    case (test_name)
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
