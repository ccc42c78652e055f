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
  // Figures of the specification
  // ==========================================================================

  localparam int  LATENCY_BOUND     = 8;
  localparam int  UOPS_PER_CYCLE    = 8;
  localparam real RESET_MIN_NS      = 40.0;
  localparam real TC_NS             = 1.176;
  localparam real TP_NS             = 10.0;
  localparam int  COUNTER_WAITS     = 6;
  localparam int  REGISTER_WAITS    = 0;
  localparam logic [31:0] ID_VALUE  = 32'h49445502;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int  STALL_LIMIT       = 400;
  localparam int  MAX_ERRORS        = 5;
  localparam int  SCENARIOS         = 25;
  localparam int  OVER_SHOWN        = 12;

  // latency scenarios
  localparam int  SC_OTHER   = 0;
  localparam int  SC_PEAK    = 1;
  localparam int  SC_LDP8    = 2;
  localparam int  SC_NINE    = 3;
  localparam int  SC_MIX16   = 4;
  localparam int  SC_AS      = 5;
  localparam int  SC_PLAIN   = 6;
  localparam int  SC_SINGLE  = 7;
  localparam int  SC_RANDOM  = 8;
  localparam int  SC_FUSED   = 9;
  localparam int  SC_COPY4   = 10;
  localparam int  SC_COPY8   = 11;
  localparam int  SC_WB1     = 12;
  localparam int  SC_UNCRACK = 13;
  localparam int  SC_BEHIND  = 14;
  localparam int  SC_F1      = 15;
  localparam int  SC_F2      = 16;
  localparam int  SC_ALT     = 17;
  localparam int  SC_F3      = 18;
  localparam int  SC_MIX24   = 19;
  localparam int  SC_PROBE   = 20;
  localparam int  SC_CONFIG  = 21;
  localparam int  SC_STALL   = 22;
  localparam int  SC_CAPTURE = 23;
  localparam int  SC_FILL    = 24;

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
  // Clocks
  // ==========================================================================

  string    test_name;
  int       seed;
  real      clk_period_ns;
  real      pclk_phase_ns;

  initial begin
    clk_period_ns = TC_NS;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at a phase that the seed sets, so runs see different alignments
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_phase_ns = real'((seed * 3137) % 10000) / 1000.0;
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      #(TP_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int unsigned errors;
  longint      cycle;
  longint      cycle_limit;

  function automatic void fail(input string message);
    if (errors >= MAX_ERRORS) return;
    errors++;
    $display("ERROR %0t ps, cycle %0d: %s", $time, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Every run holds micro-ops to the latency bound. The workload's worst has a figure of its own,
  // so that latency_cycles is first printed by the latency run.
  task automatic end_run();
    if (over_uops > 0) begin
      errors++;
      $display("ERROR: %0d micro-ops of %0d bundles took more than %0d cycles with rename ready, worst %0d",
               over_uops, over_bundles, LATENCY_BOUND, worst_held_latency);
    end
    $display("run %s: %0d core cycles, %0d bundles, %0d micro-ops held to the latency bound, worst %0d, %0d errors",
             test_name, cycle, accepted_count, held_uops, worst_held_latency, errors);
    $display("run %s: fetch_ready and the take checked against the admission model in %0d cycles",
             test_name, flow_checked);
    if (flow_most_entries >= 0)
      $display("run %s: at most %0d entries in one queue, %0d writes checked against a full queue",
               test_name, flow_most_entries, flow_writes);
    if (held_uops > 0 && test_name == "workload")
      $display("FIGURE workload_latency_cycles %0d", worst_held_latency);
    else if (held_uops > 0)
      $display("FIGURE latency_cycles %0d", worst_held_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // tests act on falling edges, the monitors sample on rising edges
  task automatic wait_cycles(input int count);
    /* verilator unroll_disable */
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(input int count);
    /* verilator unroll_disable */
    repeat (count) @(negedge pclk);
  endtask

  // ==========================================================================
  // Configuration as the APB side holds it
  // ==========================================================================

  logic [3:0] reg_fuse_en;
  logic [1:0] reg_crack_mode;
  bit         cfg_write_active;
  idu_cfg_t   cfg_write_value;
  realtime    last_cfg_start_ns;

  // configurations that rows may use, oldest first; a row never goes back to an older one
  idu_cfg_t   cfg_hist [$];
  longint     cfg_due [$];
  int         cfg_cur;

  function automatic idu_cfg_t reg_cfg();
    idu_cfg_t cfg;
    cfg.fuse_en = reg_fuse_en;
    cfg.crack_mode = reg_crack_mode;
    return cfg;
  endfunction

  function automatic void cfg_push(input idu_cfg_t cfg, input longint due);
    cfg_hist.push_back(cfg);
    cfg_due.push_back(due);
  endfunction

  // after a core reset the copies are reloaded from the registers before fetch opens
  function automatic void cfg_restart();
    cfg_hist.delete();
    cfg_due.delete();
    cfg_push(reg_cfg(), -1);
    if (cfg_write_active) cfg_push(cfg_write_value, -1);
    cfg_cur = 0;
  endfunction

  // every row captured after this cycle uses the newest configuration
  // STATUS falls when the acknowledge is seen, before the handshake has returned to zero, so the
  // transfer still counts as in flight for the next write
  function automatic void cfg_settled();
    cfg_due[cfg_due.size() - 1] = cycle;
    last_cfg_start_ns = $realtime;
  endfunction

  // ==========================================================================
  // Fetch driver
  // ==========================================================================

  class stim_item;
    idu_bundle_t bundle;
    int          gap;
    int          scenario;
  endclass

  class accepted_item;
    idu_bundle_t bundle;
    longint      capture;
    int          scenario;
    int          number;
    idu_row      rows [int];
  endclass

  stim_item  stim_q [$];
  stim_item  offer;
  bit        offering;
  int        gap_left;
  bit        fetch_taken;

  function automatic void send(input idu_bundle_t bundle, input int gap = 0,
                               input int scenario = SC_OTHER);
    stim_item item;
    item = new();
    item.bundle = bundle;
    item.gap = gap;
    item.scenario = scenario;
    stim_q.push_back(item);
  endfunction

  function automatic void drive_bundle(input idu_bundle_t bundle);
    /* verilator unroll_disable */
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
      fetch_pc = {$urandom, $urandom};
      fetch_slot_valid = 8'($urandom);
    end
  end

  // ==========================================================================
  // Rename side
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_PERIODIC, READY_WINDOW} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;
  longint      low_first;
  longint      low_last;

  // the value set here is sampled at the next rising edge, which is cycle + 1
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS:   rename_ready = 1'b1;
      READY_RANDOM:   rename_ready = ($urandom % 100) < ready_percent;
      READY_PERIODIC: rename_ready = (cycle % ready_percent) != 0;
      READY_WINDOW:   rename_ready = (cycle + 1 < low_first) || (cycle + 1 > low_last);
      default:        rename_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    logic [111:0] uop;
    longint       load_edge;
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

  // counts of the model since the last counter clear, over retired bundles
  longint unsigned model_fused;
  longint unsigned model_cracked;

  // latency and rate figures
  int           worst_latency [SCENARIOS];
  longint       uops_by_scenario [SCENARIOS];
  bit           window_on;
  longint       window_cycles;
  longint       window_uops;
  longint       window_instructions;
  realtime      window_start_ns;
  realtime      window_end_ns;
  longint       slot_uops [8];

  // refused loads of the rename output register at edges up to each cycle, indexed by cycle
  int           refused_through [$];
  int           refused_total;

  // micro-ops held to the latency bound
  longint       held_uops;
  int           worst_held_latency;
  longint       over_uops;
  int           over_bundles;

  // per bundle, for the sequences
  int           bundle_latency [int];
  int           bundle_held_latency [int];
  int           bundle_held_uops [int];
  longint       bundle_capture [int];
  int           bundle_charge [int];
  int           sequence_first;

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
    /* verilator unroll_disable */
    for (int i = 0; i < SCENARIOS; i++) begin
      worst_latency[i] = -1;
      uops_by_scenario[i] = 0;
    end
    window_on = 1'b0;
    window_cycles = 0;
    window_uops = 0;
    window_instructions = 0;
    window_start_ns = 0;
    window_end_ns = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) slot_uops[i] = 0;
    held_uops = 0;
    worst_held_latency = -1;
    over_uops = 0;
    over_bundles = 0;
    bundle_latency.delete();
    bundle_held_latency.delete();
    bundle_held_uops.delete();
    bundle_capture.delete();
    bundle_charge.delete();
    sequence_first = 0;
    refused_through.delete();
    refused_through.push_back(0);
    refused_total = 0;
    history.delete();
    history_shown = 1'b0;
  endfunction

  function automatic string bundle_text(input idu_bundle_t bundle);
    string text;
    text = $sformatf("pc %012h valid %08b", bundle.pc, bundle.slot_valid);
    /* verilator unroll_disable */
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

  // leading micro-ops of the output that agree with a row
  function automatic int agreed(input idu_row row);
    int count;
    count = 0;
    while (count < row.uops.size() && count < out_q.size()) begin
      if (!uop_equal(row.uops[count], out_q[count].uop)) break;
      count++;
    end
    return count;
  endfunction

  function automatic string uop_text(input logic [111:0] uop);
    return $sformatf("imm %016h class %h op %h rd %h rn %h rm %h ra %h cond %h size %0d W%0d P%0d S%0d %0d/%0d",
                     uop[111:48], uop[47:44], uop[43:38], uop[37:32], uop[31:26], uop[25:20],
                     uop[19:14], uop[13:10], uop[9:7], uop[6], uop[5], uop[4], uop[3:2], uop[1:0]);
  endfunction

  function automatic void report_mismatch(input accepted_item item);
    idu_row row;
    row = row_of(item, cfg_cur);
    $display("MISMATCH bundle %0d captured at cycle %0d: %s", item.number, item.capture,
             bundle_text(item.bundle));
    /* verilator unroll_disable */
    for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
      $display("  configuration %0d: FUSE_EN %h CRACK_MODE %h, due at %0d", c,
               cfg_hist[c].fuse_en, cfg_hist[c].crack_mode, cfg_due[c]);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < row.uops.size() || i < out_q.size(); i++) begin
      if (i >= 20) break;
      if (i < row.uops.size())
        $display("  %2d expected slot %0d: %s", i, row.uops[i].slot, uop_text(row.uops[i].uop));
      if (i < out_q.size())
        $display("  %2d actual         %s", i, uop_text(out_q[i].uop));
    end
  endfunction

  // admission charge of a row, at least one rename cycle
  function automatic int charge(input idu_row row);
    if (row.uops.size() == 0) return 0;
    return (row.uops.size() > 8) ? row.uops.size() : 8;
  endfunction

  // recent bundles, printed with the first latency miss
  string  history [$];
  bit     history_shown;

  function automatic void show_history();
    if (history_shown) return;
    history_shown = 1'b1;
    $display("recent bundles (number, capture, charge, micro-ops, leave edges):");
    /* verilator unroll_disable */
    foreach (history[i]) $display("  %s", history[i]);
  endfunction

  // loads refused at the edges after the capture edge, up to a micro-op's load edge or to the
  // last edge that the bound allows, whichever comes first
  function automatic int refused_after(input longint capture, input longint load_edge);
    longint last;
    last = (load_edge < capture + LATENCY_BOUND) ? load_edge : capture + LATENCY_BOUND;
    if (last <= capture) return 0;
    return refused_through[last] - refused_through[capture];
  endfunction

  // A micro-op is held to the bound when the rename output register loaded (rename_ready high, or
  // rename_valid low) at every edge that its latency counts, from the edge after its bundle's
  // capture to its own load. A refusal at the capture edge itself does not release it. Nor does
  // one after the eighth edge, by which the micro-op should have left.
  function automatic void retire(input accepted_item item, input idu_row row);
    int latency;
    int worst;
    int held_worst;
    int held;
    bit counted;
    string edges;
    edges = "";
    /* verilator unroll_disable */
    for (int i = 0; i < row.uops.size() && i < out_q.size(); i++)
      if (i == 0 || out_q[i].load_edge != out_q[i - 1].load_edge)
        edges = {edges, $sformatf(" %0d", out_q[i].load_edge)};
    history.push_back($sformatf("%0d at %0d, charge %0d, %0d micro-ops, left at%s, %s", item.number,
                                item.capture, charge(row), row.uops.size(), edges,
                                bundle_text(item.bundle)));
    if (history.size() > 8) void'(history.pop_front());
    worst = -1;
    held_worst = -1;
    held = 0;
    counted = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < row.uops.size(); i++) begin
      latency = int'(out_q[0].load_edge - item.capture);
      if (latency > worst) worst = latency;
      if (refused_after(item.capture, out_q[0].load_edge) == 0) begin
        held++;
        held_uops++;
        uops_by_scenario[item.scenario]++;
        if (latency > held_worst) held_worst = latency;
        if (latency > worst_latency[item.scenario]) worst_latency[item.scenario] = latency;
        if (latency > worst_held_latency) worst_held_latency = latency;
        if (latency > LATENCY_BOUND) begin
          over_uops++;
          if (!counted) begin
            counted = 1'b1;
            over_bundles++;
            if (over_bundles <= OVER_SHOWN) begin
              show_history();
              $display("ERROR %0t ps, cycle %0d: latency %0d over %0d: bundle %0d captured at cycle %0d, charge %0d, micro-op %0d (slot %0d), %s",
                       $time, cycle, latency, LATENCY_BOUND, item.number, item.capture, charge(row), i,
                       row.uops[i].slot, bundle_text(item.bundle));
            end
          end
        end
      end
      void'(out_q.pop_front());
    end
    bundle_latency[item.number] = worst;
    bundle_held_latency[item.number] = held_worst;
    bundle_held_uops[item.number] = held;
    bundle_capture[item.number] = item.capture;
    bundle_charge[item.number] = charge(row);
    model_fused += row.fused;
    model_cracked += row.cracked;
  endfunction

  // match the oldest bundles against the output; a newer configuration is tried only when the
  // older ones can no longer match
  function automatic void scoreboard_step();
    while (acc_q.size() > 0) begin
      accepted_item item;
      idu_row       row;
      int           matched;
      bit           waiting;
      item = acc_q[0];
      matched = -1;
      waiting = 1'b0;
      /* verilator unroll_disable */
      for (int later = cfg_cur + 1; later < cfg_hist.size(); later++) begin
        if (cfg_due[later] >= 0 && item.capture > cfg_due[later]) cfg_cur = later;
      end
      /* verilator unroll_disable */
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
      cfg_cur = matched;
      retire(item, row_of(item, matched));
      void'(acc_q.pop_front());
    end
    if (out_q.size() > 0) begin
      fail($sformatf("%0d micro-ops out with no bundle to match, first %s", out_q.size(),
                     uop_text(out_q[0].uop)));
      out_q.delete();
    end
  endfunction

  // fused pairs and cracked instructions that the open bundles can still add
  function automatic void open_counts(output longint fused, output longint cracked);
    fused = 0;
    cracked = 0;
    /* verilator unroll_disable */
    foreach (acc_q[i]) begin
      longint most_fused;
      longint most_cracked;
      most_fused = 0;
      most_cracked = 0;
      /* verilator unroll_disable */
      for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
        idu_row row;
        row = row_of(acc_q[i], c);
        if (row.fused > most_fused) most_fused = row.fused;
        if (row.cracked > most_cracked) most_cracked = row.cracked;
      end
      fused += most_fused;
      cracked += most_cracked;
    end
  endfunction

  // ==========================================================================
  // Reset state as sampled
  // ==========================================================================

  bit      core_reset_seen;
  int      core_reset_edges;
  realtime core_reset_fall_ns;
  realtime core_reset_rise_ns;
  longint  core_reset_rise_cycle;
  bit      fetch_open_pending;
  realtime fetch_open_low_ns;
  realtime fetch_open_high_ns;
  realtime apb_reset_fall_ns;
  realtime apb_reset_rise_ns;

  function automatic void init_resets();
    core_reset_seen = 1'b0;
    core_reset_edges = 0;
    core_reset_fall_ns = 0;
    core_reset_rise_ns = 0;
    core_reset_rise_cycle = 0;
    fetch_open_pending = 1'b0;
    fetch_open_low_ns = 0;
    fetch_open_high_ns = 0;
    apb_reset_fall_ns = 0;
    apb_reset_rise_ns = -1000;
  endfunction

  // ==========================================================================
  // Admission and take model
  // ==========================================================================

  localparam int QUEUE_DEPTH = 8;

  // A row as the flow control sees it: slot counts after fusion, the charge on the pins and
  // after fusion, and the position of each entry's last micro-op in program order.
  class flow_row;
    int pins_charge;
    int charge;
    int uops;
    int counts [8];
    int last [8];
    bit valid [8];
    int taken;
    int remaining;
  endclass

  // The model runs from an empty pipeline under one settled configuration. It stops at any
  // configuration write or reset and starts again once the design is empty and settled. The
  // bundle captured at an edge is in F0 (the tile input registers) in the next cycle, in D1, then
  // in R, is written to the queues three edges after its capture and can first leave at the fourth.
  bit      flow_on;
  bit      flow_ready;
  bit      flow_rename_valid;
  int      flow_backlog;
  int      flow_occupancy [8];
  flow_row flow_present [$];
  flow_row flow_f0;
  flow_row flow_d1;
  flow_row flow_r;
  bit      flow_compare_take;
  int      flow_taken;
  longint  flow_checked;
  longint  flow_writes;
  int      flow_most_entries;
  int      sequence_entries;

  function automatic int flow_charge_of(input int uops);
    if (uops == 0) return 0;
    return (uops > 8) ? uops : 8;
  endfunction

  // pairs in slots 2k and 2k + 1 that the pins count as surely fusing (Specification, section 3.1)
  function automatic int sure_pairs(input idu_bundle_t bundle, input idu_cfg_t cfg);
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      int kind;
      if (!bundle.slot_valid[2 * k] || !bundle.slot_valid[2 * k + 1]) continue;
      kind = idu_model::pattern(bundle.instr[2 * k], bundle.instr[2 * k + 1],
                                idu_model::decode(bundle.instr[2 * k], 48'h0),
                                idu_model::decode(bundle.instr[2 * k + 1], 48'h0));
      if (kind < 0 || !cfg.fuse_en[kind]) continue;
      if (kind == 1 && bundle.instr[2 * k][28:23] == 6'b100100) continue;
      count++;
    end
    return count;
  endfunction

  function automatic flow_row flow_row_of(input idu_bundle_t bundle, input idu_cfg_t cfg);
    flow_row flow;
    idu_row  row;
    int      position;
    flow = new();
    row = model.expand(bundle, cfg);
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      flow.counts[n] = 0;
      flow.last[n] = -1;
      flow.valid[n] = bundle.slot_valid[n];
    end
    /* verilator unroll_disable */
    foreach (row.uops[i]) flow.counts[row.uops[i].slot]++;
    position = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) begin
      position += flow.counts[n];
      if (flow.counts[n] > 0) flow.last[n] = position - 1;
    end
    flow.uops = position;
    flow.charge = flow_charge_of(position);
    flow.pins_charge = (bundle.slot_valid == 8'h00) ? 0 :
                       flow_charge_of(model.bundle_count(bundle, cfg) - sure_pairs(bundle, cfg));
    flow.taken = 0;
    flow.remaining = 0;
    return flow;
  endfunction

  function automatic int pins_of(input flow_row flow);
    if (flow == null) return 0;
    return flow.pins_charge;
  endfunction

  function automatic int charge_after(input flow_row flow);
    if (flow == null) return 0;
    return flow.charge;
  endfunction

  // the configuration is settled when no write is in flight and the newest one is due
  function automatic bit flow_settled();
    bit due;
    due = cfg_hist.size() == 1 || (cfg_due[cfg_due.size() - 1] >= 0 && cfg_due[cfg_due.size() - 1] < cycle);
    return due && !cfg_write_active && rst_n && presetn && !test_mode && !fetch_open_pending &&
           cycle > core_reset_rise_cycle + 8 && $realtime > last_cfg_start_ns + 6.0 * TP_NS;
  endfunction

  string flow_state;

  function automatic void flow_start();
    flow_on = 1'b1;
    flow_ready = fetch_ready;
    flow_rename_valid = 1'b0;
    flow_backlog = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) flow_occupancy[n] = 0;
    flow_present.delete();
    flow_f0 = null;
    flow_d1 = null;
    flow_r = null;
    flow_compare_take = 1'b0;
  endfunction

  // One edge, from the values sampled in the cycle that it ends. The rules are those of
  // Specification, sections 2.6 and 3.1 to 3.3.
  function automatic void flow_step();
    bit      take_load;
    int      backlog_before;
    int      release_value;
    int      room;
    int      finished;
    int      queued;
    int      incoming;
    bit      admitted;
    flow_row captured;
    bit      capture_now;
    int      captured_pins;
    int      r_charge;
    int      d1_pins;
    int      f0_pins;
    idu_cfg_t cfg;

    if (!flow_settled()) begin
      flow_on = 1'b0;
      return;
    end
    if (!flow_on) begin
      if (acc_q.size() > 0 || rename_valid || !fetch_ready) return;
      flow_start();
    end
    cfg = cfg_hist[cfg_hist.size() - 1];

    // the output register as the previous take left it
    if (flow_compare_take) begin
      int loaded;
      loaded = rename_valid ? $countones(rename_slot_valid) : 0;
      if (loaded != flow_taken)
        fail($sformatf("rename output register loaded %0d micro-ops, the two-row window gives %0d",
                       loaded, flow_taken));
    end
    if (fetch_ready !== flow_ready) begin
      fail($sformatf("fetch_ready %0b, the admission rule gives %0b (%s)", fetch_ready, flow_ready,
                     flow_state));
      flow_on = 1'b0;
      return;
    end
    flow_checked++;

    // take at this edge
    take_load = !rename_valid || rename_ready;
    backlog_before = flow_backlog;
    release_value = 0;
    flow_taken = 0;
    flow_compare_take = take_load;
    if (take_load) begin
      room = 8;
      finished = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < 2 && index < flow_present.size(); index++) begin
        flow_row row;
        int start;
        int amount;
        int finish;
        if (room == 0) break;
        row = flow_present[index];
        start = row.taken;
        amount = (row.uops - start < room) ? row.uops - start : room;
        room -= amount;
        finish = start + amount;
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) begin
          if (row.counts[n] == 0 || row.last[n] < start) continue;
          if (row.last[n] - row.counts[n] + 1 >= finish) break;
          if (row.last[n] < finish) flow_occupancy[n]--;
        end
        row.taken = finish;
        flow_taken += amount;
        if (finish == row.uops) begin
          finished++;
          release_value += row.remaining;
          row.remaining = 0;
          continue;
        end
        release_value += amount;
        row.remaining -= amount;
        break;
      end
      /* verilator unroll_disable */
      repeat (finished) void'(flow_present.pop_front());
      flow_backlog -= release_value;
      flow_rename_valid = flow_taken > 0;
    end

    // Queue write of the R row, after this edge's pops. No hold protects a full queue, so a
    // write into one would overwrite the oldest entry.
    if (flow_r != null && flow_r.uops > 0) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        if (flow_r.counts[n] == 0) continue;
        flow_writes++;
        if (flow_occupancy[n] >= QUEUE_DEPTH)
          fail($sformatf("an entry written into the full queue of slot %0d (%0d entries)", n,
                         flow_occupancy[n]));
        flow_occupancy[n]++;
        if (flow_occupancy[n] > flow_most_entries) flow_most_entries = flow_occupancy[n];
        if (flow_occupancy[n] > sequence_entries) sequence_entries = flow_occupancy[n];
      end
      flow_r.remaining = flow_r.charge;
      flow_present.push_back(flow_r);
      flow_backlog += flow_r.charge;
    end

    // bundle captured at this edge
    capture_now = fetch_valid && fetch_ready;
    captured = null;
    captured_pins = 0;
    if (capture_now) begin
      captured = flow_row_of(offer.bundle, cfg);
      captured_pins = captured.pins_charge;
    end

    // Admission for the next cycle. Nothing is drained at the next bundle's own capture edge, and
    // eight charged positions per edge from the one after it: the queues, R, D1, F0 and the bundle
    // itself can first leave at edges 1 to 4 after its capture.
    // one call per statement, since the simulator shares a function's result between calls in one
    // expression
    r_charge = charge_after(flow_r);
    d1_pins = pins_of(flow_d1);
    f0_pins = pins_of(flow_f0);
    queued = backlog_before - release_value + r_charge;
    if (capture_now || !fetch_valid) incoming = 24;
    else incoming = flow_row_of(offer.bundle, cfg).pins_charge;
    admitted = incoming <= 40 &&
               captured_pins + incoming <= 48 &&
               f0_pins + captured_pins + incoming <= 56 &&
               d1_pins + f0_pins + captured_pins + incoming <= 64 &&
               queued + d1_pins + f0_pins + captured_pins + incoming <= 64;

    // pipeline
    flow_r = flow_d1;
    flow_d1 = flow_f0;
    flow_f0 = captured;
    flow_ready = admitted;
    flow_state = $sformatf("Q' %0d, stages %0d %0d %0d, q %0d, occupancy %0d %0d %0d %0d %0d %0d %0d %0d",
                           queued, d1_pins, f0_pins, captured_pins, incoming,
                           flow_occupancy[0], flow_occupancy[1], flow_occupancy[2], flow_occupancy[3],
                           flow_occupancy[4], flow_occupancy[5], flow_occupancy[6], flow_occupancy[7]);
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (monitor_on && ((rename_valid && !rename_ready) || !rst_n)) refused_total++;
    refused_through.push_back(refused_total);
    if (monitor_on) begin
      sample_core_reset();
      probe_check();
      flow_step();
      sample_fetch();
      sample_rename();
      scoreboard_step();
      if (window_on) window_cycles++;
      if (acc_q.size() == 0 || rename_valid || !rst_n) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT && rename_ready) begin
        fail($sformatf("no output for %0d cycles with %0d bundles open", STALL_LIMIT,
                       acc_q.size()));
        last_progress = cycle;
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d core cycles", cycle_limit));
      end_run();
    end
  end

  // an edge in the same time step as the pin's fall is not judged, because the design may
  // take it either way
  function automatic void sample_core_reset();
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      if ($realtime > core_reset_fall_ns) core_reset_edges++;
      if (core_reset_edges > 1 && rename_valid)
        fail("rename_valid high with the core reset acting");
      return;
    end
    if (core_reset_seen) core_reset_release();
    if (fetch_open_pending && fetch_ready) begin
      realtime opened;
      opened = $realtime - core_reset_rise_ns;
      fetch_open_pending = 1'b0;
      last_cfg_start_ns = $realtime;
      if (opened < fetch_open_low_ns || opened > fetch_open_high_ns)
        fail($sformatf("fetch_ready rose %.1f ns after reset release, outside %.1f to %.1f ns",
                       opened, fetch_open_low_ns, fetch_open_high_ns));
      else
        $display("fetch_ready rose %.1f ns after reset release", opened);
    end
  endfunction

  // admission probes on an empty pipeline: the edge at which fetch_ready is next judged
  longint probe_edge;
  bit     probe_expect;
  int     probe_first;
  int     probe_pinned;
  int     probe_pins;
  int     probe_charge;
  longint probe_capture;

  function automatic void probe_check();
    if (probe_edge != cycle) return;
    probe_edge = -1;
    if (fetch_ready !== probe_expect)
      fail($sformatf("fetch_ready %0b after the probe bundle %0d, expected %0b", fetch_ready,
                     accepted_count - 1, probe_expect));
  endfunction

  // The bundle after a transfer is taken at charge 24 and first leaves 4 edges after its capture,
  // so 40 positions may lie ahead of it and in it at that edge. With only the probe rows ahead,
  // each draining 8 a cycle from its own first leaving edge, it finds X - 8 behind a row charged
  // X, and X + Y - 16 behind two rows on consecutive edges.
  function automatic void probe_capture_seen(input accepted_item item);
    int value;
    value = charge(row_of(item, cfg_hist.size() - 1));
    if (item.number == probe_pinned && probe_pins >= 0) value = probe_pins;
    if (item.number == probe_first) begin
      probe_charge = value;
      probe_capture = item.capture;
      probe_expect = value - 8 + 24 <= 40;
      probe_edge = cycle + 1;
    end else if (item.number == probe_first + 1 && item.capture == probe_capture + 1) begin
      probe_expect = probe_charge + value - 16 + 24 <= 40;
      probe_edge = cycle + 1;
    end else if (item.number == probe_first + 1) begin
      fail($sformatf("second probe row captured %0d edges after the first", item.capture - probe_capture));
    end
  endfunction

  function automatic void sample_fetch();
    if (fetch_valid && fetch_ready) begin
      accepted_item item;
      fetch_taken = 1'b1;
      if (!rst_n) begin
        if ($realtime > core_reset_fall_ns) fail("bundle accepted at a clock edge in core reset");
        return;
      end
      item = new();
      item.bundle = offer.bundle;
      item.capture = cycle;
      item.scenario = offer.scenario;
      item.number = accepted_count++;
      acc_q.push_back(item);
      if (item.scenario == SC_PROBE) probe_capture_seen(item);
      if (window_on) window_instructions += $countones(offer.bundle.slot_valid);
    end
  endfunction

  function automatic void sample_rename();
    if (!rst_n) begin
      out_pending = 1'b0;
      return;
    end
    if (out_pending) begin
      if (!rename_valid) fail("rename_valid fell before rename took the slots");
      else if (rename_slot_valid != out_slot_valid || rename_uop != out_uop)
        fail("rename slots changed before rename took them");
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
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          if (rename_slot_valid[i]) begin
            out_item_t item;
            item.uop = rename_uop[112 * i +: 112];
            item.load_edge = out_load_edge;
            out_q.push_back(item);
            slot_uops[i]++;
            if (window_on) window_uops++;
          end
        end
      end
    end
  endfunction

  // bundles still inside are lost in a core reset; what left before must still be right
  function automatic void core_reset_release();
    core_reset_seen = 1'b0;
    core_reset_edges = 0;
    if (acc_q.size() > 0 && out_q.size() > 0) begin
      bit partial_ok;
      partial_ok = 1'b0;
      /* verilator unroll_disable */
      for (int c = cfg_cur; c < cfg_hist.size(); c++) begin
        if (agreed(row_of(acc_q[0], c)) == out_q.size()) partial_ok = 1'b1;
      end
      if (!partial_ok) begin
        report_mismatch(acc_q[0]);
        fail("micro-ops out before the core reset differ from the model");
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

  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    int          waits;
    bit          aborted;
  } apb_result_t;

  bit apb_busy;
  bit apb_active;
  bit apb_in_access;

  always @(negedge pclk) begin
    if (!apb_active) begin
      apb_in_access = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = $urandom;
      apb_paddr = $urandom;
      apb_pwdata = $urandom;
    end
  end

  always @(posedge pclk) begin
    if (monitor_on && !test_mode) begin
      if (!presetn && apb_pready && $realtime > apb_reset_fall_ns)
        fail("apb_pready high at a pclk edge in APB reset");
      if (presetn && apb_pready && !apb_in_access) fail("apb_pready high outside an access phase");
      if (presetn && (!apb_in_access || !apb_pready) && apb_prdata != 32'h0)
        fail($sformatf("apb_prdata %08h outside the last cycle of an access", apb_prdata));
    end
  end

  // pclk edges since the APB reset ended
  int apb_edges_after_reset;

  always @(posedge pclk) begin
    if (!presetn) apb_edges_after_reset = 0;
    else if (apb_edges_after_reset < 100) apb_edges_after_reset++;
  end

  // a setup phase that ends on edge 1, 2 or 3 after release waits 3, 2 or 1 cycles more
  function automatic int after_apb_reset_waits();
    int edge_number;
    edge_number = apb_edges_after_reset + 1;
    return (edge_number <= 3) ? 4 - edge_number : 0;
  endfunction

  function automatic bit is_counter(input logic [11:0] addr);
    return addr == REG_FUSED_PAIRS || addr == REG_CRACKED;
  endfunction

  function automatic bit is_mapped(input logic [11:0] addr);
    return addr <= REG_CRACKED && addr[1:0] == 2'b00;
  endfunction

  // one transfer; the access phase is bounded by the wait states of Interface, section 3.1
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output apb_result_t result);
    int limit;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    limit = (is_counter(addr) ? COUNTER_WAITS : REGISTER_WAITS) + after_apb_reset_waits();
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    if (write && (addr == REG_FUSE_EN || addr == REG_CRACK_MODE)) begin
      cfg_write_value = reg_cfg();
      if (addr == REG_FUSE_EN) cfg_write_value.fuse_en = wdata[3:0];
      else cfg_write_value.crack_mode = wdata[1:0];
      cfg_write_active = 1'b1;
      cfg_push(cfg_write_value, -1);
    end
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    result.waits = 0;
    result.aborted = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_pready) break;
      result.waits++;
      if (result.waits > limit) begin
        fail($sformatf("APB access to %03h waited over %0d pclk cycles", addr, limit));
        break;
      end
    end
    result.rdata = apb_prdata;
    result.slverr = apb_pslverr;
    if (!result.aborted && apb_pready) apb_complete(write, addr, wdata, result);
    cfg_write_active = 1'b0;
    apb_active = 1'b0;
    apb_busy = 1'b0;
  endtask

  function automatic void apb_complete(input bit write, input logic [11:0] addr,
                                       input logic [31:0] wdata, input apb_result_t result);
    bit error_expected;
    error_expected = !is_mapped(addr);
    if (error_expected && !result.slverr)
      fail($sformatf("APB access to unmapped offset %03h ended without pslverr", addr));
    if (!error_expected && !is_counter(addr) && result.slverr)
      fail($sformatf("APB access to %03h ended with pslverr", addr));
    if ((write || result.slverr) && result.rdata != 32'h0)
      fail($sformatf("APB %s of %03h returned data %08h", write ? "write" : "error",
                     addr, result.rdata));
    if (!write || result.slverr) return;
    if (addr == REG_FUSE_EN || addr == REG_CRACK_MODE) begin
      realtime start_ns;
      if (addr == REG_FUSE_EN) reg_fuse_en = wdata[3:0];
      else reg_crack_mode = wdata[1:0];
      // A write lands within 3Tc of its completing edge, or within 5Tp + 3Tc behind a transfer in
      // flight. A transfer is taken as in flight for 6Tp from its start, and a chain of writes
      // counts from the latest start, so the bounds add up.
      start_ns = $realtime;
      if (start_ns < last_cfg_start_ns + 6.0 * TP_NS) begin
        if (last_cfg_start_ns > start_ns) start_ns = last_cfg_start_ns;
        start_ns += 5.0 * TP_NS;
      end
      last_cfg_start_ns = start_ns;
      cfg_due[cfg_due.size() - 1] = cycle + longint'($ceil((start_ns - $realtime) / clk_period_ns)) + 4;
    end
    if (addr == REG_FUSED_PAIRS) model_fused = 0;
    if (addr == REG_CRACKED) model_cracked = 0;
  endfunction

  // One process makes every transfer, so the access task is built once.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_issued;
  int           apb_served;

  initial begin
    apb_request_t request;
    apb_result_t  result;
    apb_issued = 0;
    apb_served = 0;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests[0];
      apb_access(request.write, request.addr, request.wdata, result);
      apb_results[apb_served] = result;
      void'(apb_requests.pop_front());
      apb_served++;
    end
  end

  task automatic apb_do(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output apb_result_t result);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    ticket = apb_issued++;
    apb_requests.push_back(request);
    wait (apb_served > ticket);
    result = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_result_t result;
    apb_do(1'b1, addr, wdata, result);
  endtask

  task automatic apb_read(input logic [11:0] addr, output apb_result_t result);
    apb_do(1'b0, addr, 32'h0, result);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    apb_result_t result;
    apb_read(addr, result);
    if (!result.aborted && !result.slverr && result.rdata != expected)
      fail($sformatf("APB %03h read %08h, expected %08h", addr, result.rdata, expected));
    if (is_counter(addr) && result.slverr) fail($sformatf("APB %03h read ended in error", addr));
  endtask

  // poll STATUS until no transfer is pending; rows after that use the newest values
  task automatic wait_settled();
    apb_result_t result;
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      apb_read(REG_STATUS, result);
      if (result.rdata == 32'h0) begin
        cfg_settled();
        return;
      end
    end
    fail($sformatf("STATUS still %08h after 40 reads", result.rdata));
  endtask

  task automatic set_config(input logic [3:0] fuse_en, input logic [1:0] crack_mode);
    apb_write(REG_FUSE_EN, {28'h0, fuse_en});
    apb_write(REG_CRACK_MODE, {30'h0, crack_mode});
    wait_settled();
    #(6.0 * TP_NS);
  endtask

  // a count that would pass 0xFFFFFFFF reads as 0xFFFFFFFF until a clear
  function automatic logic [31:0] counter_value(input longint unsigned count);
    return (count > 64'hffff_ffff) ? 32'hffff_ffff : 32'(count);
  endfunction

  task automatic check_counters();
    apb_expect(REG_FUSED_PAIRS, counter_value(model_fused));
    apb_expect(REG_CRACKED, counter_value(model_cracked));
  endtask

  task automatic clear_counters();
    apb_write(REG_FUSED_PAIRS, $urandom);
    apb_write(REG_CRACKED, $urandom);
  endtask

  // a counter read in traffic lies between the retired count and what open bundles can add
  task automatic check_counter_in_traffic(input logic [11:0] addr);
    apb_result_t result;
    longint low;
    longint high;
    longint open_fused;
    longint open_cracked;
    low = (addr == REG_FUSED_PAIRS) ? model_fused : model_cracked;
    apb_read(addr, result);
    open_counts(open_fused, open_cracked);
    high = (addr == REG_FUSED_PAIRS) ? model_fused + open_fused : model_cracked + open_cracked;
    if (result.slverr || result.aborted) begin
      fail($sformatf("counter read of %03h in traffic ended in error", addr));
    end else if (result.rdata < counter_value(low) || result.rdata > counter_value(high)) begin
      fail($sformatf("counter %03h read %0d in traffic, expected %0d to %0d", addr,
                     result.rdata, low, high));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input realtime length_ns);
    rst_n = 1'b0;
    core_reset_fall_ns = $realtime;
    #(length_ns);
    rst_n = 1'b1;
    core_reset_rise_ns = $realtime;
    core_reset_rise_cycle = cycle;
    fetch_open_pending = 1'b1;
    fetch_open_low_ns = 5.0 * TC_NS + 2.0 * TP_NS;
    fetch_open_high_ns = 8.0 * TC_NS + 4.0 * TP_NS;
  endtask

  // the registers take their reset values and the copies follow them after release
  task automatic apb_reset_pulse(input realtime length_ns);
    presetn = 1'b0;
    apb_reset_fall_ns = $realtime;
    reg_fuse_en = 4'hf;
    reg_crack_mode = 2'h3;
    cfg_push(reg_cfg(), -1);
    #(length_ns);
    presetn = 1'b1;
    apb_reset_rise_ns = $realtime;
    last_cfg_start_ns = $realtime + 4.0 * TP_NS;
  endtask

  task automatic both_reset_pulse(input realtime length_ns);
    fork
      core_reset_pulse(length_ns);
      apb_reset_pulse(length_ns);
    join
    fetch_open_low_ns = 2.0 * TC_NS + 3.0 * TP_NS;
    fetch_open_high_ns = 5.0 * TC_NS + 5.0 * TP_NS;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  function automatic bit traffic_idle();
    return stim_q.size() == 0 && !offering && acc_q.size() == 0;
  endfunction

  task automatic drain(input int limit = 4000);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (acc_q.size() > 0) begin
      final_pass = 1'b1;
      wait_cycles(2);
      final_pass = 1'b0;
    end
    if (!traffic_idle())
      fail($sformatf("traffic did not drain in %0d cycles: %0d to send, %0d bundles open",
                     limit, stim_q.size(), acc_q.size()));
    wait_cycles(4);
  endtask

  task automatic open_window();
    window_cycles = 0;
    window_uops = 0;
    window_instructions = 0;
    window_start_ns = $realtime;
    window_on = 1'b1;
  endtask

  task automatic close_window();
    window_on = 1'b0;
    window_end_ns = $realtime;
  endtask

  function automatic longint per_kilocycle(input longint count);
    if (window_cycles == 0) return 0;
    return count * 1000 / window_cycles;
  endfunction

  // rows of one kind into a steady window; the window opens once the queues have filled
  task automatic measure(input int scenario, input int rows, input int warm_up, input int length,
                         output longint uops, output longint instructions);
    /* verilator unroll_disable */
    for (int i = 0; i < rows; i++) begin
      case (scenario)
        SC_PEAK:    send(peak_row(), 0, scenario);
        SC_LDP8:    send(ldp8_row(), 0, scenario);
        SC_NINE:    send(nine_row(), 0, scenario);
        SC_PLAIN:   send(plain_row(), 0, scenario);
        SC_UNCRACK: send(ldp8_row(), 0, scenario);
        SC_COPY4:   send(copy_row(4), 0, scenario);
        SC_COPY8:   send(copy_row(8), 0, scenario);
        SC_WB1:     send(copy_row(1), 0, scenario);
        default:    send(plain_row(), 0, scenario);
      endcase
    end
    wait_cycles(warm_up);
    open_window();
    wait_cycles(length);
    close_window();
    uops = per_kilocycle(window_uops);
    instructions = per_kilocycle(window_instructions);
    drain();
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // bundles accepted from here on form one sequence
  task automatic sequence_start();
    drain();
    sequence_first = accepted_count;
    sequence_entries = 0;
  endtask

  // the worst latency of the sequence's micro-ops held to the bound, and of all of them when
  // rename was low for some
  task automatic sequence_end(input string name);
    int worst;
    int all_worst;
    longint held;
    string text;
    drain();
    worst = -1;
    all_worst = -1;
    held = 0;
    /* verilator unroll_disable */
    for (int i = sequence_first; i < accepted_count; i++) begin
      if (!bundle_latency.exists(i)) continue;
      if (bundle_held_latency[i] > worst) worst = bundle_held_latency[i];
      if (bundle_latency[i] > all_worst) all_worst = bundle_latency[i];
      held += bundle_held_uops[i];
    end
    text = $sformatf("sequence %s: %0d rows, worst latency %0d over %0d micro-ops held to the bound", name,
                     accepted_count - sequence_first, worst, held);
    if (all_worst > worst) text = {text, $sformatf(", %0d with a take refused", all_worst)};
    $display("%s", text);
  endtask

  // Rows from slot strings, offered back to back from empty queues. Rename is low at edges
  // low_from to low_to, counted from 1 at the first row's capture, and ready at every other.
  task automatic offer_rows(input string rows [$], input int scenario, input int repeats,
                            input int low_from, input int low_to);
    sequence_start();
    /* verilator unroll_disable */
    repeat (repeats) begin
      /* verilator unroll_disable */
      foreach (rows[i]) send(text_row(rows[i]), 0, scenario);
    end
    if (low_from > 0) begin
      wait (accepted_count > sequence_first);
      low_first = cycle + low_from - 1;
      low_last = cycle + low_to - 1;
      ready_mode = READY_WINDOW;
    end
    drain();
    ready_mode = READY_ALWAYS;
  endtask

  function automatic string row_result(input int number);
    string text;
    if (!bundle_latency.exists(number)) return "not seen";
    text = $sformatf("edge %0d, charge %0d, latency %0d", bundle_capture[number] -
                     bundle_capture[sequence_first] + 1, bundle_charge[number], bundle_latency[number]);
    if (bundle_held_uops[number] == 0) text = {text, ", not held"};
    else if (bundle_held_latency[number] != bundle_latency[number])
      text = {text, $sformatf(", %0d where held", bundle_held_latency[number])};
    return text;
  endfunction

  // each row is printed with its capture edge, its charge and its worst latency
  task automatic text_sequence(input string name, input string rows [$], input int scenario,
                               input int repeats = 1, input int low_from = 0, input int low_to = 0);
    offer_rows(rows, scenario, repeats, low_from, low_to);
    /* verilator unroll_disable */
    for (int i = 0; i < rows.size() && repeats == 1 && rows.size() <= 12; i++) begin
      if (!bundle_latency.exists(sequence_first + i)) continue;
      $display("sequence %s row %0d %s: %s", name, i + 1, rows[i], row_result(sequence_first + i));
    end
    sequence_end(name);
  endtask

  // R0 to R4 back to back with rename low for edges 3 to 16, and R5 offered for capture at a
  // given edge; R5 is held to the bound when that edge is 16 or later
  task automatic late_row_sequence(input string name, input string rows [$], input string late_row,
                                   input int late_edge);
    longint first_edge;
    int late;
    sequence_start();
    /* verilator unroll_disable */
    foreach (rows[i]) send(text_row(rows[i]), 0, SC_STALL);
    wait (accepted_count > sequence_first);
    first_edge = cycle;
    low_first = first_edge + 2;
    low_last = first_edge + 15;
    ready_mode = READY_WINDOW;
    wait (cycle >= first_edge + late_edge - 2);
    send(text_row(late_row), 0, SC_STALL);
    drain();
    ready_mode = READY_ALWAYS;
    late = sequence_first + rows.size();
    $display("sequence %s, %s offered for edge %0d: %s", name, late_row, late_edge, row_result(late));
    sequence_end($sformatf("%s, last row offered for edge %0d", name, late_edge));
  endtask

  // rename low at one edge only; placed tells whether it was the last row's capture edge
  task automatic one_stall_sequence(input string name, input string rows [$], input int stall_edge,
                                    output bit placed);
    int last;
    string text;
    offer_rows(rows, SC_F3, 1, stall_edge, stall_edge);
    last = sequence_first + rows.size() - 1;
    placed = bundle_capture.exists(last) &&
             bundle_capture[last] - bundle_capture[sequence_first] + 1 == stall_edge;
    text = row_result(last);
    if (placed) text = {text, ", rename low at its capture edge"};
    $display("sequence %s, rename low at edge %0d: last row %s", name, stall_edge, text);
    sequence_end($sformatf("%s, rename low at edge %0d", name, stall_edge));
  endtask

  function automatic int capture_edge_of(input int number);
    if (!bundle_capture.exists(number)) return -1;
    return int'(bundle_capture[number] - bundle_capture[sequence_first]) + 1;
  endfunction

  // Rename low only in the cycle that ends at one row's capture edge, for each row in turn. A
  // refusal cannot move the capture at its own edge, so the edges come from a pass without one.
  // Rename low at edge 1 meets an empty output register and refuses nothing, so the sweep starts
  // at the second row. The row named by stalled must see its take refused. Release 1.0 captured
  // that row at edge 7, so the same rows with rename low there are run too.
  task automatic capture_stall_sweep(input string name, input string rows [$], input int stalled);
    int edges [$];
    bit refused;
    text_sequence(name, rows, SC_CAPTURE);
    /* verilator unroll_disable */
    foreach (rows[i]) edges.push_back(capture_edge_of(sequence_first + i));
    /* verilator unroll_disable */
    for (int k = 1; k < rows.size(); k++) begin
      int row;
      string text;
      offer_rows(rows, SC_CAPTURE, 1, edges[k], edges[k]);
      row = sequence_first + k;
      refused = 1'b0;
      if (bundle_capture.exists(row))
        refused = refused_through[bundle_capture[row]] != refused_through[bundle_capture[row] - 1];
      text = row_result(row);
      text = {text, refused ? ", its take refused" : ", nothing in the output register to refuse"};
      $display("sequence %s, rename low at edge %0d: row %0d %s", name, edges[k], k + 1, text);
      if (capture_edge_of(row) != edges[k])
        fail($sformatf("%s: row %0d captured at edge %0d with rename low there, %0d without", name,
                       k + 1, capture_edge_of(row), edges[k]));
      else if (!bundle_held_uops.exists(row) || bundle_held_uops[row] == 0)
        fail($sformatf("%s: row %0d with rename low at its capture edge was not held to the bound",
                       name, k + 1));
      if (k + 1 == stalled && !refused)
        fail($sformatf("%s: rename low at the capture edge of row %0d refused no take", name, k + 1));
      sequence_end($sformatf("%s, rename low at the capture edge of row %0d", name, k + 1));
    end
    text_sequence($sformatf("%s, rename low at edge 7", name), rows, SC_CAPTURE, 1, 7, 7);
  endtask

  function automatic void report_latency(input string name, input int scenario);
    $display("scenario %-12s worst latency %0d cycles over %0d micro-ops", name,
             worst_latency[scenario], uops_by_scenario[scenario]);
  endfunction

  task automatic finish_run();
    drain();
    end_run();
  endtask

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
    cycle_limit = 12000;
    stim_q.delete();
    offer = null;
    offering = 1'b0;
    gap_left = -1;
    fetch_taken = 1'b0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    low_first = -1;
    low_last = -1;
    probe_edge = -1;
    probe_first = -1;
    probe_pinned = -1;
    probe_pins = -1;
    probe_charge = 0;
    probe_capture = -1;
    apb_busy = 1'b0;
    apb_active = 1'b0;
    apb_in_access = 1'b0;
    apb_edges_after_reset = 0;
    reg_fuse_en = 4'hf;
    reg_crack_mode = 2'h3;
    cfg_write_active = 1'b0;
    cfg_write_value = '0;
    last_cfg_start_ns = -1000.0;
    cfg_restart();
    init_scoreboard();
    init_resets();
    flow_on = 1'b0;
    flow_checked = 0;
    flow_writes = 0;
    flow_most_entries = -1;
    sequence_entries = -1;
  endtask

  // both resets from time 0; nothing is judged before they have acted
  task automatic power_on();
    #(RESET_MIN_NS + 5.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    apb_reset_rise_ns = $realtime;
    core_reset_rise_ns = $realtime;
    core_reset_rise_cycle = cycle;
    monitor_on = 1'b1;
    ready_mode = READY_ALWAYS;
    wait (fetch_ready === 1'b1);
    last_cfg_start_ns = $realtime;

    // the reload's handshake returns to zero before traffic starts, so the admission model runs
    // from the first row
    #(6.0 * TP_NS);
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Run: peak workload
  // ==========================================================================

  task automatic run_workload();
    longint uops;
    longint instructions;
    cycle_limit = 3000;
    measure(SC_PEAK, 1300, 150, 1000, uops, instructions);
    report_latency("peak", SC_PEAK);
    $display("FIGURE uops_per_kilocycle %0d", uops);
    $display("FIGURE workload_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(window_end_ns));
    if (uops < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("peak workload gave %0d micro-ops per 1000 cycles", uops));
    check_counters();
  endtask

  // ==========================================================================
  // Run: latency of row sequences with rename always ready
  // ==========================================================================

  // a steady loop of one kind of row, its rate checked against eight micro-ops a cycle
  task automatic rate_sequence(input string name, input int scenario, input int rows);
    longint uops;
    longint instructions;
    sequence_start();
    measure(scenario, rows, 40, 100, uops, instructions);
    $display("%s: %0d micro-ops per 1000 cycles", name, uops);
    if (uops < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("%s gave %0d micro-ops per 1000 cycles", name, uops));
    sequence_end(name);
  endtask

  // 24- and 8-micro-op rows in a random order
  function automatic void mixed_rows(input int count, output string rows [$]);
    rows.delete();
    /* verilator unroll_disable */
    repeat (count) rows.push_back((rnd(0, 1) == 0) ? "WWWWWWWW" : "AAAAAAAA");
  endfunction

  task automatic run_latency();
    longint uops;
    longint instructions;
    string rows [$];
    cycle_limit = 10000;

    // steady rows of each kind
    rate_sequence("peak rows", SC_PEAK, 250);
    rate_sequence("eight-LDP rows", SC_LDP8, 250);
    rate_sequence("nine-micro-op rows", SC_NINE, 250);
    sequence_start();
    measure(SC_PLAIN, 200, 40, 120, uops, instructions);
    sequence_end("plain rows");

    // copy loops under CRACK_MODE 0x3
    rate_sequence("copy loop, eight writeback pairs", SC_COPY8, 120);
    rate_sequence("four writeback pairs and four ALU", SC_COPY4, 160);
    rate_sequence("one writeback pair and seven ALU", SC_WB1, 160);

    // 16, 16, 9 and 16 micro-ops back to back
    sequence_start();
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      send(ldp8_row(), 0, SC_MIX16);
      send(ldp8_row(), 0, SC_MIX16);
      send(nine_row(), 0, SC_MIX16);
      send(ldp8_row(), 0, SC_MIX16);
    end
    sequence_end("16-16-9-16");

    // A A S S S S A A
    sequence_start();
    /* verilator unroll_disable */
    for (int i = 0; i < 30; i++) begin
      send(ldp8_row(), 0, SC_AS);
      send(ldp8_row(), 0, SC_AS);
      /* verilator unroll_disable */
      repeat (4) send(single_ldp_row(), 0, SC_AS);
      send(ldp8_row(), 0, SC_AS);
      send(ldp8_row(), 0, SC_AS);
    end
    sequence_end("AASSSSAA");

    // row sequences written slot 0 first
    text_sequence("LLLALLL", '{"LLLALLL-", "ALLALLL-", "LLL-L-LA", "LLL----A", "--LLL--L", "L-ALLA-L",
                               "LLLL---A", "---ALLLL", "LLLLLLLL"}, SC_F2);
    text_sequence("F1", '{"-L-LLLLA", "LLLAALL-", "LAAALLLL", "LLL-----", "---ALLLL", "LLLLLLLL"},
                  SC_F1);
    text_sequence("alternating 0-4, 4-7", '{"LLLLL---", "----LLLL"}, SC_ALT, 40);
    text_sequence("alternating 3-7, 0-3", '{"---LLLLL", "LLLL----"}, SC_ALT, 40);

    // W (24), X (8) and Y (24) on consecutive edges, and streams of 24 and 8
    text_sequence("W X Y", '{"WWWWWWWW", "AAAAAAAA", "WWWWWWWW"}, SC_MIX24);
    text_sequence("W X X Y", '{"WWWWWWWW", "AAAAAAAA", "AAAAAAAA", "WWWWWWWW"}, SC_MIX24);
    text_sequence("X W X Y X", '{"AAAAAAAA", "WWWWWWWW", "AAAAAAAA", "WWWWWWWW", "AAAAAAAA"},
                  SC_MIX24);
    mixed_rows(80, rows);
    text_sequence("24 and 8 mixed", rows, SC_MIX24);
    text_sequence("24 then 16", '{"WWWWWWWW", "LLLLLLLL", "WWWWWWWW", "LLLLLLLL"}, SC_MIX24, 10);

    // Rows that leave 2 and 7 micro-ops to the next take put the base update of the writeback
    // pair in slot 6, then slot 7, into rename slot 6. Their base registers lie below X16, so the
    // register field's upper bit is 0 there.
    text_sequence("10 then 24", '{"LLAAAAAA", "VVVVVVVV"}, SC_MIX24, 3);
    text_sequence("15 then 24", '{"LLLLLLLA", "VVVVVVVV"}, SC_MIX24, 3);

    // a writeback pair in each slot, then eight-LDP rows
    sequence_start();
    for (int at = 0; at < 8; at++) begin
      /* verilator unroll_disable */
      repeat (4) begin
        send(writeback_pair_row(at), 0, SC_BEHIND);
        send(ldp8_row(), 0, SC_BEHIND);
      end
    end
    sequence_end("writeback pair at each slot, then eight LDPs");

    // eight-LDP traffic with a row of seven LDPs and a writeback pair in each slot
    sequence_start();
    for (int at = 0; at < 8; at++) begin
      /* verilator unroll_disable */
      repeat (3) begin
        /* verilator unroll_disable */
        repeat (3) send(ldp8_row(), 0, SC_BEHIND);
        send(heavy_writeback_row(at), 0, SC_BEHIND);
        /* verilator unroll_disable */
        repeat (3) send(ldp8_row(), 0, SC_BEHIND);
      end
    end
    sequence_end("seven LDPs and a writeback pair amid eight-LDP rows");

    // single-slot bundles, fused rows and random rows with gaps
    sequence_start();
    /* verilator unroll_disable */
    repeat (100) send(single_ldp_row(), 0, SC_SINGLE);
    sequence_end("single LDP in slot 0");
    sequence_start();
    /* verilator unroll_disable */
    repeat (150) send(fused_row(), 0, SC_FUSED);
    sequence_end("four fused pairs");
    sequence_start();
    /* verilator unroll_disable */
    repeat (300) send(random_row(85), rnd(0, 1) * rnd(0, 2), SC_RANDOM);
    sequence_end("random rows");

    // One stall edge swept over the first rows. Micro-ops whose latency counts that edge are not
    // held, and the last row, captured at edge 7, is held when the stall falls on its capture edge.
    begin
      bit placed;
      bit any_placed;
      any_placed = 1'b0;
      /* verilator unroll_disable */
      for (int stall_edge = 2; stall_edge <= 8; stall_edge++) begin
        one_stall_sequence("F3", '{"LLLLLLLA", "ALLLLLLL", "LLLLLLLA", "LLLLLLLL", "LLLLLLLA"},
                           stall_edge, placed);
        any_placed |= placed;
      end
      if (!any_placed) fail("no stall fell on the capture edge of the last row of F3");
    end

    // rename low at the capture edge of each row in turn
    capture_stall_sweep("stall at the capture edge of a row of 24",
                        '{"AAAAAAAA", "WWWWWWWW", "WWWWWWWW", "AAAAAAAA", "WWWWWWWW", "L-------",
                          "WWWWWWWW", "AAAAAAAA"}, 5);
    report_latency("capture edge", SC_CAPTURE);

    report_latency("peak", SC_PEAK);
    report_latency("eight-LDP", SC_LDP8);
    report_latency("nine", SC_NINE);
    report_latency("plain", SC_PLAIN);
    report_latency("copy, eight", SC_COPY8);
    report_latency("copy, four", SC_COPY4);
    report_latency("one pair", SC_WB1);
    report_latency("24 and 8", SC_MIX24);
    check_counters();
  endtask

  // ==========================================================================
  // Run: input rate without cracks
  // ==========================================================================

  task automatic run_nocrack();
    longint uops;
    longint instructions;
    cycle_limit = 4000;
    measure(SC_PLAIN, 1100, 60, 1000, uops, instructions);
    report_latency("plain", SC_PLAIN);
    $display("FIGURE instructions_per_kilocycle %0d", instructions);
    if (instructions < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("plain rows entered at %0d instructions per 1000 cycles", instructions));

    // pair forms kept whole under CRACK_MODE 0
    set_config(4'hf, 2'h0);
    measure(SC_UNCRACK, 400, 40, 300, uops, instructions);
    $display("uncracked eight-LDP rows: %0d instructions per 1000 cycles", instructions);
    if (instructions < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("uncracked LDP rows entered at %0d instructions per 1000 cycles",
                     instructions));
    report_latency("uncracked", SC_UNCRACK);
    check_counters();
  endtask

  // ==========================================================================
  // Stimulus built in the bench
  // ==========================================================================

  // four compare-and-branch or TST pairs
  function automatic idu_bundle_t fused_row();
    /* verilator no_inline_task */
    word_t slot [8];
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) gen_pair(rnd(0, 1), slot[2 * i], slot[2 * i + 1]);
    return bundle_of(slot, 8'hff);
  endfunction

  // one writeback pair at a given slot, plain instructions elsewhere
  function automatic idu_bundle_t writeback_pair_row(input int at);
    /* verilator no_inline_task */
    word_t slot [8];
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) slot[i] = gen_plain_nofuse();
    slot[at] = (rnd(0, 1) == 0) ? ldp_x_pre(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63))
                                : stp_x_post(rnd(0, 29), rnd(0, 29), 30, rnd(-64, 63));
    return bundle_of(slot, 8'hff);
  endfunction

  // seven LDPs and one writeback pair: 17 micro-ops and one three-micro-op crack
  function automatic idu_bundle_t heavy_writeback_row(input int at);
    /* verilator no_inline_task */
    word_t slot [8];
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) slot[i] = ldp_x(rnd(0, 14), rnd(15, 29), rnd(0, 30), rnd(-64, 63));
    slot[at] = ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63));
    return bundle_of(slot, 8'hff);
  endfunction

  // ==========================================================================
  // Run: plain decode over every class and configuration
  // ==========================================================================

  task automatic class_rows(input int rows);
    /* verilator unroll_disable */
    for (int i = 0; i < rows; i++) begin
      word_t slot [8];
      int kind;
      kind = i % 10;
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        case (kind)
          0: slot[n] = gen_int();
          1: slot[n] = gen_branch();
          2: slot[n] = gen_system();
          3: slot[n] = gen_ldst_single();
          4: slot[n] = gen_ldst_writeback();
          5: slot[n] = gen_ldst_pair(n % 2);
          6: slot[n] = gen_fp();
          7: slot[n] = gen_simd();
          8: slot[n] = (n % 2) ? gen_undef() : gen_raw();
          default: begin
            case (rnd(0, 3))
              0: slot[n] = gen_system_space();
              1: slot[n] = gen_literal_prefetch();
              2: slot[n] = gen_bitmask_space();
              default: slot[n] = gen_flipped();
            endcase
          end
        endcase
      end
      send(bundle_of(slot, (rnd(0, 3) == 0) ? 8'($urandom) : 8'hff));
    end
  endtask

  // every element size and run length of the logical immediates, each in every slot
  task automatic bitmask_sweep();
    word_t words [$];
    /* verilator unroll_disable */
    for (int sf = 0; sf < 2; sf++) begin
      /* verilator unroll_disable */
      for (int size_log = 1; size_log <= 5 + sf; size_log++) begin
        /* verilator unroll_disable */
        for (int ones = 1; ones < (1 << size_log); ones++) begin
          int imms;
          imms = (size_log == 6) ? ones - 1 : (((~((2 << size_log) - 1)) | (ones - 1)) & 6'h3f);
          words.push_back(logic_imm(1'(sf), 2'(rnd(0, 3)), size_log == 6, rnd(0, (1 << size_log) - 1),
                                    imms, rnd(0, 31), rnd(0, 31)));
        end
      end
    end
    /* verilator unroll_disable */
    for (int pass = 0; pass < 8; pass++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < (words.size() + 7) / 8; row++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) slot[n] = words[(8 * row + (n + pass) % 8) % words.size()];
        send(bundle_of(slot, 8'hff));
      end
    end
    drain();
  endtask

  // every opcode of the register branches with every Rn, each in every slot, so that the
  // unallocated opcodes and ERET and DRPS with Rn other than 31 are seen as UNDEF
  task automatic branch_register_sweep();
    word_t words [$];
    /* verilator unroll_disable */
    for (int op = 0; op < 16; op++) begin
      /* verilator unroll_disable */
      for (int rn = 0; rn < 32; rn++)
        words.push_back({7'b1101011, 4'(op), 5'b11111, 6'b000000, 5'(rn), 5'b00000});
    end
    /* verilator unroll_disable */
    for (int pass = 0; pass < 8; pass++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < words.size() / 8; row++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) slot[n] = words[8 * row + (n + pass) % 8];
        send(bundle_of(slot, 8'hff));
      end
    end
    drain();
  endtask

  // Every prefetch form of every type in every slot, then the unallocated encodings beside them
  // with type 11. Each row holds every form once or twice, rotated one slot a row.
  task automatic prefetch_sweep();
    /* verilator unroll_disable */
    for (int kind = 0; kind < 4; kind++) begin
      /* verilator unroll_disable */
      for (int turn = 0; turn < 8; turn++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) slot[n] = gen_prefetch((n + turn) % 7, kind);
        send(bundle_of(slot, 8'hff));
      end
    end
    /* verilator unroll_disable */
    for (int turn = 0; turn < 9; turn++) begin
      word_t slot [8];
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) slot[n] = gen_prefetch_unallocated((n + turn) % 9, rnd(24, 31));
      send(bundle_of(slot, 8'hff));
    end
  endtask

  task automatic run_decode();
    logic [3:0] fuse_values [5];
    logic [1:0] crack_values [5];
    cycle_limit = 9000;
    fuse_values = '{4'hf, 4'h0, 4'h5, 4'ha, 4'(rnd(0, 15))};
    crack_values = '{2'h3, 2'h0, 2'h1, 2'h2, 2'(rnd(0, 3))};
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      if (k > 0) set_config(fuse_values[k], crack_values[k]);
      ready_mode = READY_RANDOM;
      ready_percent = 40 + 15 * k;
      class_rows(120);
      prefetch_sweep();
      /* verilator unroll_disable */
      repeat (12) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) slot[n] = gen_bitmask_space();
        send(bundle_of(slot, 8'hff));
      end
      /* verilator unroll_disable */
      repeat (90) send(random_row(rnd(50, 100)), (rnd(0, 3) == 0) ? rnd(1, 3) : 0);
      drain();
      ready_mode = READY_ALWAYS;
      check_counters();
      clear_counters();
      check_counters();
    end
    bitmask_sweep();
    branch_register_sweep();
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) $display("rename slot %0d carried %0d micro-ops", i, slot_uops[i]);
  endtask

  // ==========================================================================
  // Run: fusion patterns, enables and near misses
  // ==========================================================================

  // a row of plain instructions with one pair at slots n and n + 1
  function automatic idu_bundle_t pair_row(input int n, input word_t first, input word_t second,
                                           input logic [7:0] valid = 8'hff);
    /* verilator no_inline_task */
    word_t slot [8];
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) slot[i] = gen_plain_nofuse();
    slot[n] = first;
    if (n < 7) slot[n + 1] = second;
    return bundle_of(slot, valid);
  endfunction

  function automatic word_t gen_plain_nofuse();
    /* verilator no_inline_task */
    word_t word;
    word = gen_plain();
    if (word[31:22] == 10'b1111100101) word = add_imm(reg_any(), reg_any(), rnd(0, 4095));
    return word;
  endfunction

  // pairs that must not fuse
  function automatic void near_miss(input int kind, output word_t first, output word_t second);
    /* verilator no_inline_task */
    int xd;
    xd = rnd(0, 29);
    second = b_cond(4'(rnd(0, 13)), rnd(-100, 100));
    case (kind)
      0: first = addsub_imm(1'b1, 1'b1, 1'b1, 1'b0, rnd(0, 4095), reg_any(), rnd(0, 30));
      1: first = logic_reg(1'b1, 2'b11, rnd(0, 3), 1'b1, reg_any(), 0, reg_any(), 31);
      2: first = addsub_reg(1'b1, 1'b1, 1'b1, 3, reg_any(), 0, reg_any(), 31);
      3: begin
        first = cmp_imm(1'b1, reg_any(), rnd(0, 4095));
        second = second | 32'h10;
      end
      4: first = addsub_imm(1'b1, 1'b1, 1'b0, 1'b0, rnd(0, 4095), reg_any(), 31);
      5: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = add_imm(xd + 1, xd, rnd(0, 4095));
      end
      6: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = add_imm(xd, xd + 1, rnd(0, 4095));
      end
      7: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = addsub_imm(1'b0, 1'b0, 1'b0, 1'b0, rnd(0, 4095), xd, xd);
      end
      8: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = addsub_imm(1'b1, 1'b0, 1'b1, 1'b0, rnd(0, 4095), xd, xd);
      end
      9: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = ldr_x(xd + 1, xd, rnd(0, 4095));
      end
      10: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = ldr_w(xd, xd, rnd(0, 4095));
      end
      11: begin
        first = adrp(31, rnd(-1000, 1000));
        second = (rnd(0, 1) == 0) ? add_imm(31, 31, rnd(0, 4095)) : ldr_x(31, 31, rnd(0, 4095));
      end
      12: begin
        first = adr(xd, rnd(-1000, 1000));
        second = add_imm(xd, xd, rnd(0, 4095));
      end
      default: begin
        first = adrp(xd, rnd(-1000, 1000));
        second = ldr_x_post(xd, xd, rnd(-256, 255));
      end
    endcase
  endfunction

  // Prefetches beside the pair patterns. A prefetch of type 11 after an ADRP to the same register,
  // of any form, must not fuse as ADRP and LDR, nor must one of types 00 to 10 on X0 to X23. A
  // prefetch of type 11 between a compare and its B.cond, or in front of a B.cond, fuses nothing.
  task automatic prefetch_near_misses();
    /* verilator unroll_disable */
    for (int n = 0; n < 7; n++) begin
      word_t first;
      word_t second;
      idu_bundle_t bundle;
      int xd;
      xd = rnd(24, 30);
      send(pair_row(n, adrp(xd, rnd(-1000, 1000)), prefetch_form(rnd(0, 6), xd, xd)), 0, SC_FUSED);
      xd = rnd(0, 23);
      send(pair_row(n, adrp(xd, rnd(-1000, 1000)), prefetch_form(rnd(0, 6), xd, xd)), 0, SC_FUSED);
      send(pair_row(n, gen_prefetch(rnd(0, 6), 3), b_cond(4'(rnd(0, 13)), rnd(-100, 100))), 0,
           SC_FUSED);
      if (n < 6) begin
        gen_pair(rnd(0, 1), first, second);
        bundle = pair_row(n, first, gen_prefetch(rnd(0, 6), 3));
        bundle.instr[n + 2] = second;
        send(bundle, 0, SC_FUSED);
      end
    end
  endtask

  task automatic run_fusion();
    logic [3:0] enables [10];
    word_t first;
    word_t second;
    cycle_limit = 12000;
    enables = '{4'hf, 4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'he, 4'hd, 4'hb, 4'h7};
    /* verilator unroll_disable */
    for (int e = 0; e < 10; e++) begin
      if (e > 0) set_config(enables[e], 2'h3);

      // every pattern at every slot pair
      /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin
        /* verilator unroll_disable */
        for (int n = 0; n < 7; n++) begin
          gen_pair(p, first, second);
          send(pair_row(n, first, second), 0, SC_FUSED);
        end
      end

      // two pairs in a row, and a pair that starts in slot 7
      /* verilator unroll_disable */
      for (int n = 0; n < 5; n++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) slot[i] = gen_plain_nofuse();
        gen_pair(rnd(0, 3), slot[n], slot[n + 1]);
        gen_pair(rnd(0, 3), slot[n + 2], slot[n + 3 > 7 ? 7 : n + 3]);
        send(bundle_of(slot, 8'hff), 0, SC_FUSED);
      end
      gen_pair(rnd(0, 3), first, second);
      send(pair_row(7, first, second), 0, SC_FUSED);
      send(pair_row(0, second, gen_plain_nofuse()), 0, SC_FUSED);

      // near misses and invalid partners
      if (e < 2 || e == 9) begin
        prefetch_near_misses();
        /* verilator unroll_disable */
        for (int kind = 0; kind < 14; kind++) begin
          near_miss(kind, first, second);
          send(pair_row(rnd(0, 6), first, second), 0, SC_FUSED);
        end
        // The pair's words stay on the pins of an invalid slot, so a tile that ignored the
        // valid bit of either slot would fuse.
        /* verilator unroll_disable */
        for (int n = 0; n < 7; n++) begin
          /* verilator unroll_disable */
          for (int missing = 0; missing < 3; missing++) begin
            logic [7:0] valid;
            idu_bundle_t bundle;
            gen_pair((n + missing) % 4, first, second);
            valid = 8'hff;
            if (missing != 1) valid[n + 1] = 1'b0;
            if (missing != 0) valid[n] = 1'b0;
            bundle = pair_row(n, first, second, valid);
            bundle.instr[n] = first;
            bundle.instr[n + 1] = second;
            send(bundle, 0, SC_FUSED);
          end
        end
      end
      drain();
      check_counters();
      clear_counters();
    end
    report_latency("fusion", SC_FUSED);
  endtask

  // ==========================================================================
  // Run: crack modes, ordering and the copy loop
  // ==========================================================================

  function automatic word_t crack_case(input int kind);
    /* verilator no_inline_task */
    case (kind)
      0:  return ldp_x(0, 1, 0, 0);
      1:  return ldp_x(0, 1, 0, 2);
      2:  return ldp_x(1, 0, 0, 0);
      3:  return ldpsw(2, 2, 3, 2, -2);
      4:  return ldp_x(31, 1, 31, 0);
      5:  return ldst_pair(2, 1'b1, 2, 1'b1, 0, 1, 0, 0);
      6:  return stp_x(0, 1, 0, 0);
      7:  return ldp_x_pre(1, 2, 0, 2);
      8:  return ldp_x_post(1, 2, 0, 2);
      9:  return ldp_x_pre(0, 1, 2, 2);
      10: return stp_x_pre(29, 30, 31, -4);
      11: return ldr_x_post(1, 0, 8);
      12: return str_x_pre(1, 0, -16);
      13: return ldst_pair(2, 1'b0, 0, 1'b1, rnd(-64, 63), rnd(0, 30), rnd(0, 30), rnd(0, 30));
      14: return ldst_pair(2, 1'b0, 0, 1'b0, rnd(-64, 63), rnd(0, 30), rnd(0, 30), rnd(0, 30));
      15: return ldst_pair(rnd(0, 2), 1'b1, 2 * rnd(0, 1) + 1, rnd(0, 1), rnd(-64, 63), rnd(0, 31),
                           rnd(0, 31), rnd(0, 31));
      16: return ldpsw(2 * rnd(0, 1) + 1, 3, 4, 5, rnd(-64, 63));
      17: return ldst_imm9(rnd(0, 3), 1'b1, rnd(0, 1), 2 * rnd(0, 1) + 1, rnd(-256, 255),
                           rnd(0, 31), rnd(0, 31));
      18: return ldst_imm9(0, 1'b1, 2 + rnd(0, 1), 2 * rnd(0, 1) + 1, rnd(-256, 255), rnd(0, 31),
                           rnd(0, 31));
      19: return ldp_x(7, 8, 7, rnd(-64, 63));
      20: return ldpsw(2, 9, 10, 9, rnd(-64, 63));
      21: return ldst_pair(0, 1'b0, 2, 1'b1, rnd(-64, 63), 12, 11, 11);
      22: return ldst_pair(1, 1'b1, 2, 1'b1, 0, 1, 0, 0);
      default: return ldst_imm9(rnd(0, 3), 1'b0, rnd(0, 3) == 3 ? 1 : rnd(0, 2),
                                2 * rnd(0, 1) + 1, rnd(-256, 255), rnd(0, 30), rnd(0, 30));
    endcase
  endfunction

  task automatic run_crack();
    longint uops;
    longint instructions;
    int copy_latency;
    cycle_limit = 9000;
    /* verilator unroll_disable */
    for (int mode = 3; mode >= 0; mode--) begin
      if (mode != 3) set_config(4'hf, 2'(mode));
      /* verilator unroll_disable */
      for (int kind = 0; kind < 24; kind++) begin
        word_t slot [8];
        int at;
        at = (kind + mode) % 8;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) slot[i] = gen_plain_nofuse();
        slot[at] = crack_case(kind);
        send(bundle_of(slot, 8'hff));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++) begin
          case (rnd(0, 3))
            0: slot[n] = gen_ldst_pair(1'b0);
            1: slot[n] = gen_ldst_pair(1'b1);
            2: slot[n] = gen_ldst_writeback();
            default: slot[n] = crack_case(rnd(0, 23));
          endcase
        end
        send(bundle_of(slot, (i % 5 == 0) ? 8'($urandom) : 8'hff));
      end

      // prefetches of type 11 between cracked forms, in every slot
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        word_t slot [8];
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++)
          slot[n] = ((n + i) % 2 == 0) ? gen_prefetch((n + i) % 7, 3) : crack_case(rnd(0, 23));
        send(bundle_of(slot, 8'hff));
      end
      drain();
      check_counters();
      clear_counters();
    end

    // copy loops and one writeback pair per bundle under CRACK_MODE 0x3
    set_config(4'hf, 2'h3);
    measure(SC_COPY8, 120, 30, 100, uops, instructions);
    $display("FIGURE copy_uops_per_kilocycle %0d", uops);
    if (uops < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("the copy loop gave %0d micro-ops per 1000 cycles", uops));
    measure(SC_COPY4, 160, 30, 100, uops, instructions);
    $display("four writeback pairs a row: %0d micro-ops per 1000 cycles", uops);
    if (uops < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("four writeback pairs a row gave %0d micro-ops per 1000 cycles", uops));
    measure(SC_WB1, 160, 30, 100, uops, instructions);
    $display("one writeback pair a row: %0d micro-ops per 1000 cycles", uops);
    if (uops < 1000 * UOPS_PER_CYCLE)
      fail($sformatf("one writeback pair a row gave %0d micro-ops per 1000 cycles", uops));
    report_latency("copy, four", SC_COPY4);
    report_latency("copy, eight", SC_COPY8);
    report_latency("one pair", SC_WB1);
    copy_latency = worst_latency[SC_COPY4];
    if (worst_latency[SC_COPY8] > copy_latency) copy_latency = worst_latency[SC_COPY8];
    $display("FIGURE copy_latency_cycles %0d", copy_latency);
    check_counters();
  endtask

  // ==========================================================================
  // Run: rename back-pressure and flow control
  // ==========================================================================

  // one or two rows on an empty pipeline, the second offered right behind the first
  task automatic admission_probe(input string first, input string second);
    drain();
    probe_first = accepted_count;
    send(text_row(first), 0, SC_PROBE);
    if (second != "") send(text_row(second), 0, SC_PROBE);
    drain();
    probe_first = -1;
  endtask

  // The row behind a row of eight LDPs has its charge on the pins given, which counts pairs that
  // surely fuse once. One row alone never closes fetch, so only the second can show the charge.
  task automatic pins_probe(input idu_bundle_t bundle, input int pins_charge);
    drain();
    probe_first = accepted_count;
    probe_pinned = probe_first + 1;
    probe_pins = pins_charge;
    send(ldp8_row(), 0, SC_PROBE);
    send(bundle, 0, SC_PROBE);
    drain();
    probe_first = -1;
    probe_pinned = -1;
    probe_pins = -1;
  endtask

  // Pairs for slots 2k and 2k + 1. Kinds 0 to 7 are counted on the pins as surely fusing, kind 8
  // fuses but is not counted (TST with a logical immediate), and kinds 9 to 21 do not fuse.
  function automatic void probe_pair(input int kind, output word_t first, output word_t second);
    /* verilator no_inline_task */
    bit sf;
    bit n;
    int immr;
    int imms;
    sf = rnd(0, 1);
    second = b_cond(4'(rnd(0, 13)), rnd(-100, 100));
    case (kind)
      0: first = cmp_imm(sf, reg_any(), rnd(0, 4095));
      1: first = cmn_imm(sf, reg_any(), rnd(0, 4095));
      2: first = cmp_reg(sf, reg_any(), reg_any(), rnd(0, 2), sf ? rnd(0, 63) : rnd(0, 31));
      3: first = cmn_reg(sf, reg_any(), reg_any(), rnd(0, 2), sf ? rnd(0, 63) : rnd(0, 31));
      4: first = addsub_ext(sf, rnd(0, 1), 1'b1, reg_any(), rnd(0, 7), rnd(0, 4), reg_any(), 31);
      5: first = tst_reg(sf, reg_any(), reg_any(), rnd(0, 3), sf ? rnd(0, 63) : rnd(0, 31));
      6: gen_adrp_add_pair(first, second);
      7: gen_adrp_ldr_pair(first, second);
      8: begin
        bitmask_fields(sf, n, immr, imms);
        first = tst_imm(sf, reg_any(), n, immr, imms);
      end
      default: near_miss(kind - 9, first, second);
    endcase
  endfunction

  // the pair among three writeback LDPs and three LDPs: 17 micro-ops before fusion
  function automatic idu_bundle_t pair_probe_row(input int k, input word_t first, input word_t second);
    /* verilator no_inline_task */
    word_t slot [8];
    int filled;
    filled = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      if (i == 2 * k) begin
        slot[i] = first;
      end else if (i == 2 * k + 1) begin
        slot[i] = second;
      end else begin
        slot[i] = (filled < 3) ? ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63))
                               : ldp_x(rnd(0, 14), rnd(15, 29), reg_any(), rnd(-64, 63));
        filled++;
      end
    end
    return bundle_of(slot, 8'hff);
  endfunction

  // every pair kind at slots 2k and 2k + 1; a counted pair brings the pins' charge to 16, which
  // fits behind 16 (16 + 16 - 16 + 24 <= 40), and 17 does not
  task automatic pair_probes(input bit enabled);
    word_t first;
    word_t second;
    /* verilator unroll_disable */
    for (int kind = 0; kind < 22; kind++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        probe_pair(kind, first, second);
        pins_probe(pair_probe_row(k, first, second), (enabled && kind < 8) ? 16 : 17);
      end
    end
  endtask

  // capture edges that section 3.3 fixes for rows offered back to back from empty queues
  task automatic capture_sequence(input string name, input string rows [$], input int low_from,
                                  input int low_to, input int edges [$]);
    text_sequence(name, rows, SC_STALL, 1, low_from, low_to);
    /* verilator unroll_disable */
    foreach (edges[i]) begin
      longint seen;
      seen = bundle_capture.exists(sequence_first + i) ?
             bundle_capture[sequence_first + i] - bundle_capture[sequence_first] + 1 : -1;
      if (seen != edges[i])
        fail($sformatf("%s: row %0d captured at edge %0d, expected %0d", name, i + 1, seen, edges[i]));
    end
  endtask

  // The micro-ops of a tile's newer entry reach rename as that tile's cand1 only while its older
  // entry has micro-ops left, so in most traffic cand1 reaches few rename slots. Here one ADD
  // fills the output register while rename is low, and rows O and O + 1 wait in the queues. Row O
  // holds an ADD in slot s and the micro-ops after it, row O + 1 a writeback pair in slot s behind
  // the micro-ops before it, so the take at the end of the stall puts the pair's three micro-ops
  // into rename slots first to first + 2 from cand1 while cand0 holds the ADD. Over every slot and
  // every first rename slot, each code of cand1 reaches every rename slot that it can reach, and
  // a decode that takes cand0 for cand1 gives different bits. With s = 7 and first = 1, cand1
  // uop2 of tile 7 reaches rename slot 3, which random window states reach least often.
  task automatic candidate_sweep();
    string letters;
    letters = "-ALW";
    /* verilator unroll_disable */
    for (int s = 0; s < 8; s++) begin
      /* verilator unroll_disable */
      for (int first = 1; first < 8; first++) begin
        string older;
        string newer;
        int ahead;
        int after;
        older = "--------";
        newer = "--------";
        ahead = (first - 1 < 3 * s) ? first - 1 : 3 * s;
        after = first - 1 - ahead;
        older[s] = "A";
        /* verilator unroll_disable */
        for (int n = s + 1; n < 8 && after > 0; n++) begin
          older[n] = "A";
          after--;
        end
        /* verilator unroll_disable */
        for (int n = 0; n < s && ahead > 0; n++) begin
          int count;
          count = (ahead < 3) ? ahead : 3;
          newer[n] = letters[count];
          ahead -= count;
        end
        newer[s] = "W";
        /* verilator unroll_disable */
        for (int n = s + 1; n < 8; n++) newer[n] = letters[rnd(0, 3)];
        offer_rows('{"A-------", older, newer}, SC_STALL, 1, 2, 10);
      end
    end
    $display("sequence cand1 sweep: 56 row pairs, a writeback pair from cand1 into rename slots 1 to 7");
  endtask

  task automatic run_stall();
    int percents [4];
    string fill_rows [4];
    string eights [$];
    cycle_limit = 12000;
    percents = '{50, 15, 90, 70};
    fill_rows = '{"----L---", "----S---", "---LL---", "----W---"};

    // fetch_ready after one and two rows; two rows fit when their charges add to 32 or less, so
    // each second row is tried at its charge's limit, with every number of three-micro-op cracks
    admission_probe("--------", "");
    admission_probe("WWWWWWWW", "");
    admission_probe("WWWWWWWW", "W-------");
    admission_probe("WWWWWWWW", "----W---");
    admission_probe("WWWWWWWW", "WW------");
    admission_probe("WWWWWWWW", "---WW---");
    admission_probe("WWWWWWWW", "WWW-----");
    admission_probe("WWWWWWWL", "WWW-----");
    admission_probe("WWWWWWWL", "WWWA----");
    admission_probe("LLLLLLLA", "LLLLWLLL");
    admission_probe("LLLLLLLL", "LLLLWLLL");
    admission_probe("LLLLLLLA", "LLLLSLLL");
    admission_probe("LLLLLLLL", "LLLLLLLL");
    admission_probe("LLLLLLLL", "LLLLSLLL");
    admission_probe("LLLLLLLL", "LLLLLLLS");
    admission_probe("LLLLLLLA", "LLLLLLLL");
    admission_probe("LLLLLLLW", "LLLLLLLA");
    admission_probe("LLLLLLLW", "LLLLLLLL");
    admission_probe("AAAAAAAA", "LLLLWLLL");
    admission_probe("AAAAAAAA", "W---W---");
    admission_probe("LLLLLLLL", "WA------");
    admission_probe("LLLLLLLL", "----WA--");
    admission_probe("LLLLLLLL", "WWA-----");
    admission_probe("AAAAAAAA", "AAAAAAAA");
    admission_probe("AAAAAAAA", "WWWWWWWW");
    admission_probe("LLLLLLLL", "WWWWWWWW");
    admission_probe("AAAAAAAA", "LLLLLLLL");
    admission_probe("AAAAAAAA", "LLLLLLLW");
    admission_probe("LLLLLLLA", "AAAAAAAA");

    // pairs that surely fuse, with fusion on and off
    pair_probes(1'b1);
    set_config(4'h0, 2'h3);
    pair_probes(1'b0);
    set_config(4'hf, 2'h3);

    // Rename low from edge 7, with 8 micro-ops of the first row in the output register. The
    // fourth row is refused behind the third's capture and then fits on its own charge (32 charged
    // positions queued and 24 in F0, 32 + 24 + 8 <= 64), so it is captured at edge 8 while rename
    // is low.
    capture_sequence("W W W X X X", '{"WWWWWWWW", "WWWWWWWW", "WWWWWWWW", "AAAAAAAA", "AAAAAAAA",
                                      "AAAAAAAA"}, 7, 60, '{1, 2, 6, 8});

    // A refused take leaves the next one to the selects prepared for no take. Rows of four ADDs
    // and of a writeback pair in slot 3 put that pair's third micro-op in row O + 1 of every take.
    /* verilator unroll_disable */
    for (int stall_edge = 6; stall_edge <= 13; stall_edge++) begin
      offer_rows('{"AAAA----", "---W----"}, SC_STALL, 10, stall_edge, stall_edge);
      sequence_end($sformatf("AAAA---- ---W----, rename low at edge %0d", stall_edge));
    end

    // rows R0 to R5 with rename low for edges 3 to 16, then R5 offered after the stall
    text_sequence("R0 to R5", '{"-------A", "WWWWWWWW", "AAAAAAAA", "AAAAAAAA", "A-------", "WWWWWWWW"},
                  SC_STALL, 1, 3, 16);
    /* verilator unroll_disable */
    for (int late_edge = 15; late_edge <= 21; late_edge++)
      late_row_sequence("R0 to R5", '{"-------A", "WWWWWWWW", "AAAAAAAA", "AAAAAAAA", "A-------"},
                        "WWWWWWWW", late_edge);

    // Twelve rows of eight ADDs with rename low for edges 3 to 21. Eight rows are admitted while
    // rename is low, so every queue holds eight entries, and one entry less would be overwritten.
    /* verilator unroll_disable */
    repeat (12) eights.push_back("AAAAAAAA");
    text_sequence("eight rows of eight behind a stall", eights, SC_FILL, 1, 3, 21);
    $display("sequence eight rows of eight behind a stall: at most %0d entries in a queue", sequence_entries);
    if (sequence_entries != QUEUE_DEPTH)
      fail($sformatf("eight rows of eight behind a stall reached %0d entries in a queue, expected %0d",
                     sequence_entries, QUEUE_DEPTH));

    // rename low from the edge after a 24-micro-op row's capture, ready again at edges 3 to 10
    /* verilator unroll_disable */
    for (int release_edge = 3; release_edge <= 10; release_edge++) begin
      text_sequence($sformatf("24-micro-op row, rename ready again at edge %0d", release_edge),
                    '{"WWWWWWWW", "WWWWWWWW", "AAAAAAAA", "LLLLLLLL", "WWWWWWWW", "AAAAAAAA"}, SC_STALL, 1,
                    2, release_edge - 1);
    end

    // cand1 into every rename slot it can reach
    candidate_sweep();

    // random back-pressure
    /* verilator unroll_disable */
    foreach (percents[k]) begin
      ready_mode = READY_RANDOM;
      ready_percent = percents[k];
      /* verilator unroll_disable */
      repeat (60) send(random_row(rnd(40, 100)));
      /* verilator unroll_disable */
      repeat (20) send(peak_row());
      drain();
    end

    // long stalls with rows arriving
    /* verilator unroll_disable */
    for (int k = 0; k < 2; k++) begin
      ready_mode = READY_LOW;
      /* verilator unroll_disable */
      repeat (40) send((k == 0) ? peak_row() : ldp8_row());
      wait_cycles(200);
      ready_mode = READY_ALWAYS;
      drain();
    end

    // only slot 0 valid while rename holds: nothing may be lost and fetch must close
    ready_mode = READY_LOW;
    /* verilator unroll_disable */
    repeat (150) send(single_ldp_row());
    wait_cycles(200);
    /* verilator unroll_disable */
    for (int i = 0; i < 60; i++) begin
      wait_cycles(1);
      if (fetch_ready) begin
        fail("fetch_ready high while rename has held the pipeline for 200 cycles");
        break;
      end
    end
    ready_mode = READY_ALWAYS;
    drain();

    // rows of one or two slots fill their queues under a stall, then eight-LDP rows
    foreach (fill_rows[k]) begin
      sequence_start();
      ready_mode = READY_LOW;
      /* verilator unroll_disable */
      repeat (10) send(text_row(fill_rows[k]));
      wait_cycles(30);
      ready_mode = READY_ALWAYS;
      /* verilator unroll_disable */
      repeat (12) send(ldp8_row());
      drain();
      if (sequence_entries != QUEUE_DEPTH)
        fail($sformatf("rows %s under a stall left at most %0d entries in a queue, expected %0d",
                       fill_rows[k], sequence_entries, QUEUE_DEPTH));
    end

    // one stall cycle in every 10 to 13, with heavy rows
    ready_mode = READY_PERIODIC;
    for (int period = 10; period < 14; period++) begin
      /* verilator unroll_disable */
      ready_percent = period;
      repeat (25) begin
        send(ldp8_row());
        send(nine_row());
        send(peak_row());
      end
      drain();
    end

    // ready toggling every cycle
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    /* verilator unroll_disable */
    repeat (60) send(ldp8_row());
    drain();
    ready_mode = READY_ALWAYS;
    report_latency("R0 to R5, release", SC_STALL);
    check_counters();
  endtask

  // ==========================================================================
  // Run: registers, configuration in traffic and counters
  // ==========================================================================

  // Rows of one kind without a gap while CRACK_MODE alternates between two values. A row takes
  // the core copy at its capture, which the bench cannot see, so each row is matched against the
  // configurations that the APB writes allow for its capture edge (section 9.2 of the
  // specification) and its micro-ops are held to the latency bound whichever it took.
  task automatic crack_mode_loop(input string name, input string row, input logic [1:0] first_mode,
                                 input logic [1:0] second_mode);
    bit writes_done;
    set_config(4'hf, first_mode);
    sequence_start();
    writes_done = 1'b0;
    fork
      begin
        while (!writes_done) begin
          if (stim_q.size() < 4) send(text_row(row), 0, SC_CONFIG);
          wait_cycles(1);
        end
      end
      begin
        /* verilator unroll_disable */
        for (int k = 0; k < 6; k++) begin
          wait_cycles(rnd(10, 40));
          apb_write(REG_CRACK_MODE, {30'h0, (k % 2 == 0) ? second_mode : first_mode});
        end
        wait_cycles(30);
        writes_done = 1'b1;
      end
    join
    sequence_end(name);
    wait_settled();
  endtask

  task automatic run_config();
    apb_result_t result;
    logic [11:0] unmapped [10];
    logic [31:0] value;
    bit traffic_done;
    cycle_limit = 12000;
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'hffc, 12'h001, 12'h002, 12'h007,
                 12'h00e, 12'h013};

    // reset values and the map
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_FUSE_EN, 32'hf);
    apb_expect(REG_CRACK_MODE, 32'h3);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_FUSED_PAIRS, 32'h0);
    apb_expect(REG_CRACKED, 32'h0);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      apb_write(REG_FUSE_EN, value);
      apb_expect(REG_FUSE_EN, {28'h0, value[3:0]});
      value = $urandom;
      apb_write(REG_CRACK_MODE, value);
      apb_expect(REG_CRACK_MODE, {30'h0, value[1:0]});
    end
    apb_write(REG_ID, $urandom);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STATUS, $urandom);
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], $urandom);
      apb_read(unmapped[i], result);
    end
    apb_expect(REG_FUSE_EN, {28'h0, reg_fuse_en});
    apb_expect(REG_CRACK_MODE, {30'h0, reg_crack_mode});
    wait_settled();
    apb_expect(REG_STATUS, 32'h0);

    // back-to-back counter accesses
    /* verilator unroll_disable */
    repeat (3) apb_expect(REG_FUSED_PAIRS, 32'h0);
    apb_expect(REG_CRACKED, 32'h0);

    // configuration writes and counter reads while rows flow
    ready_mode = READY_ALWAYS;
    traffic_done = 1'b0;
    fork
      begin
        /* verilator unroll_disable */
        for (int i = 0; i < 12; i++) begin
          /* verilator unroll_disable */
          repeat (50) send((i % 3 == 0) ? peak_row() : random_row(90));
          wait (stim_q.size() < 10);
        end
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          case (rnd(0, 4))
            0: apb_write(REG_FUSE_EN, $urandom);
            1: apb_write(REG_CRACK_MODE, $urandom);
            2: check_counter_in_traffic(REG_FUSED_PAIRS);
            3: check_counter_in_traffic(REG_CRACKED);
            default: apb_read(REG_STATUS, result);
          endcase
          wait_pclk(rnd(0, 12));
        end
      end
    join
    drain();
    wait_settled();
    check_counters();

    // CRACK_MODE changed under steady pair and writeback pair loops
    crack_mode_loop("post-index LDP, CRACK_MODE 0 and 3", "WWWWWWWW", 2'h0, 2'h3);
    crack_mode_loop("LDP, CRACK_MODE 0 and 1", "LLLLLLLL", 2'h0, 2'h1);
    crack_mode_loop("post-index LDP, CRACK_MODE 0 and 1", "WWWWWWWW", 2'h0, 2'h1);
    crack_mode_loop("post-index LDP, CRACK_MODE 2 and 3", "WWWWWWWW", 2'h2, 2'h3);
    crack_mode_loop("LDP and post-index LDP, CRACK_MODE 0 and 3", "WLWLWLWL", 2'h0, 2'h3);
    report_latency("crack mode loops", SC_CONFIG);
    check_counters();

    // write clears, with rows between
    clear_counters();
    check_counters();
    set_config(4'hf, 2'h3);
    /* verilator unroll_disable */
    repeat (30) send(peak_row());
    drain();
    check_counters();
    apb_write(REG_CRACKED, 0);
    apb_expect(REG_CRACKED, 32'h0);
    apb_expect(REG_FUSED_PAIRS, 32'(model_fused));
    counter_steps();
  endtask

  // Clears with every pwdata bit set, so that a clear that loaded the bus would read as a
  // saturated count, then the largest increments of one cycle (four fused pairs a row, eight
  // cracks a row) with exact reads between, one counter cleared while the other keeps counting,
  // and rows of type 11 prefetches, which count as neither.
  task automatic counter_steps();
    set_config(4'hf, 2'h3);
    apb_write(REG_FUSED_PAIRS, 32'hffff_ffff);
    apb_write(REG_CRACKED, 32'hffff_ffff);
    check_counters();
    /* verilator unroll_disable */
    repeat (40) send(fused_row());
    drain();
    check_counters();
    /* verilator unroll_disable */
    repeat (40) send(ldp8_row());
    drain();
    check_counters();
    apb_write(REG_CRACKED, 32'hffff_ffff);
    check_counters();
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      word_t slot [8];
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) slot[n] = gen_prefetch((n + i) % 7, 3);
      if (i % 3 == 1) gen_pair(rnd(0, 3), slot[i % 7], slot[i % 7 + 1]);
      if (i % 3 == 2) slot[i % 8] = ldp_x_post(rnd(0, 14), rnd(15, 29), 30, rnd(-64, 63));
      send(bundle_of(slot, 8'hff));
    end
    drain();
    check_counters();
    apb_write(REG_FUSED_PAIRS, 32'hffff_ffff);
    check_counters();
    /* verilator unroll_disable */
    repeat (30) send(peak_row());
    drain();
    check_counters();
    $display("note: counter saturation at 0xFFFFFFFF needs about 2^30 cycles and is not reached by this bench");
  endtask

  // ==========================================================================
  // Resets: shared steps
  // ==========================================================================

  // a row that fuses and cracks under the default configuration
  function automatic idu_bundle_t probe_row();
    /* verilator no_inline_task */
    word_t slot [8];
    gen_pair(0, slot[0], slot[1]);
    slot[2] = ldp_x_pre(rnd(0, 30), rnd(0, 30), rnd(0, 30), rnd(-64, 63));
    gen_pair(2, slot[3], slot[4]);
    slot[5] = ldr_x_post(rnd(0, 30), rnd(0, 30), rnd(-256, 255));
    gen_pair(1, slot[6], slot[7]);
    return bundle_of(slot, 8'hff);
  endfunction

  // random traffic, ready and configuration as a random start state
  task automatic scramble(input int rows);
    ready_mode = READY_RANDOM;
    ready_percent = rnd(30, 90);
    /* verilator unroll_disable */
    repeat (rows) send(random_row(rnd(50, 100)));
    apb_write(REG_FUSE_EN, $urandom);
    apb_write(REG_CRACK_MODE, $urandom);
  endtask

  // after a reset: rows flow again under the registers' values
  task automatic after_reset_check();
    ready_mode = READY_ALWAYS;
    /* verilator unroll_disable */
    repeat (3) send(probe_row());
    drain();
    check_counters();
  endtask

  // After each reset of a sweep rows flow again. Odd steps have read a counter across the reset
  // already, so only even steps read one, the two counters in turn.
  task automatic after_reset_step(input int step);
    ready_mode = READY_ALWAYS;
    send(probe_row());
    drain();
    if (step % 4 == 0) apb_expect(REG_FUSED_PAIRS, 32'(model_fused));
    else if (step % 4 == 2 || step % 4 == -2) apb_expect(REG_CRACKED, 32'(model_cracked));
  endtask

  // a configuration write or a counter read, with a reset asserted a given time after its setup
  task automatic reset_in_transfer(input int which, input bit read, input realtime offset_ns);
    apb_result_t result;
    longint count_before;
    count_before = model_fused;
    fork
      begin
        if (read) apb_read(REG_FUSED_PAIRS, result);
        else apb_write(REG_FUSE_EN, $urandom);
      end
      begin
        @(negedge pclk);
        #(offset_ns);
        case (which)
          0: core_reset_pulse(RESET_MIN_NS);
          1: apb_reset_pulse(RESET_MIN_NS);
          default: both_reset_pulse(RESET_MIN_NS);
        endcase
      end
    join
    if (read && !result.aborted) begin
      if (result.slverr && result.rdata != 32'h0)
        fail($sformatf("counter read ended in error with data %08h", result.rdata));
      if (!result.slverr && result.rdata != 32'(count_before))
        fail($sformatf("counter read across a reset returned %0d, expected %0d", result.rdata,
                       count_before));
    end
    wait (fetch_ready === 1'b1);
    wait_settled();
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic run_reset_core();
    apb_result_t result;
    cycle_limit = 20000;

    // idle, with STATUS during and after, and a bundle and an access right after release
    /* verilator unroll_disable */
    repeat (10) send(probe_row());
    drain();
    apb_write(REG_FUSE_EN, 32'h5);
    wait_settled();
    send(probe_row());
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        #(2.0 * TC_NS + 2.0 * TP_NS);
        apb_read(REG_STATUS, result);
        if (result.rdata[0] !== 1'b1) fail($sformatf("STATUS %08h during core reset", result.rdata));
        apb_read(REG_FUSED_PAIRS, result);
        if (!result.slverr) fail("counter read during core reset ended without error");
      end
    join
    apb_read(REG_CRACKED, result);
    if (!result.slverr && result.rdata != 32'h0)
      fail($sformatf("CRACKED read %08h right after core reset", result.rdata));
    #(3.0 * TC_NS + 3.0 * TP_NS);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_FUSE_EN, 32'h5);
    after_reset_check();

    // the pipeline full and rename stalled: nothing stale may come out after release
    ready_mode = READY_LOW;
    /* verilator unroll_disable */
    repeat (30) send(peak_row());
    wait (fetch_ready === 1'b0);
    wait_cycles(20);
    #($urandom % 1000 * 0.001);
    core_reset_pulse(RESET_MIN_NS);
    stim_q.delete();
    wait_cycles(2);
    ready_mode = READY_ALWAYS;
    after_reset_check();

    // fusion and cracking off, then reset: the first rows after it must do neither
    set_config(4'h0, 2'h0);
    fork
      core_reset_pulse(RESET_MIN_NS);
      /* verilator unroll_disable */
      repeat (4) send(probe_row());
    join
    after_reset_check();
    set_config(4'hf, 2'h3);

    // in traffic, at several lengths
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      scramble(80);
      wait_cycles(rnd(20, 120));
      #($urandom % 1000 * 0.001);
      core_reset_pulse(RESET_MIN_NS + 15.0 * k * k);
      stim_q.delete();
      after_reset_check();
    end

    // in each cycle of a configuration write and of a counter read
    /* verilator unroll_disable */
    for (int step = 0; step < 24; step++) begin
      reset_in_transfer(0, step % 2, 4.0 * TC_NS * (step / 2) + 0.1 * rnd(1, 9));
      after_reset_step(step);
    end
  endtask

  // ==========================================================================
  // Run: APB reset alone
  // ==========================================================================

  // With test_mode high the APB flops run on clk and both reset pins pass straight through, so a
  // register read is answered at the next clk edge whatever pclk does. The mode is changed only
  // with presetn low, so that a short clock pulse at the switch acts on nothing.
  task automatic test_mode_reads();
    drain();
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_active = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    presetn = 1'b0;
    apb_reset_fall_ns = $realtime;
    reg_fuse_en = 4'hf;
    reg_crack_mode = 2'h3;
    cfg_push(reg_cfg(), -1);
    wait_cycles(4);
    test_mode = 1'b1;
    wait_cycles(4);
    presetn = 1'b1;
    wait_cycles(4);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      logic [31:0] expected;
      addr = (i % 2 == 0) ? REG_ID : REG_CRACK_MODE;
      expected = (i % 2 == 0) ? ID_VALUE : 32'h3;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = addr;
      wait_cycles(1);
      apb_penable = 1'b1;
      @(posedge clk);
      if (!apb_pready || apb_prdata != expected)
        fail($sformatf("test mode read of %03h: pready %0b, data %08h at the next clk edge", addr,
                       apb_pready, apb_prdata));
      @(negedge clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_cycles(i);
    end
    presetn = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    apb_reset_fall_ns = $realtime;
    #(RESET_MIN_NS);
    presetn = 1'b1;
    apb_reset_rise_ns = $realtime;
    last_cfg_start_ns = $realtime + 4.0 * TP_NS;
    apb_active = 1'b0;
    apb_busy = 1'b0;
    wait_settled();
    after_reset_check();
  endtask

  task automatic run_reset_apb();
    apb_result_t result;
    cycle_limit = 20000;

    // idle: registers return to their reset values, counters and fetch go on
    set_config(4'h6, 2'h1);
    /* verilator unroll_disable */
    repeat (20) send(probe_row());
    drain();
    fork
      apb_reset_pulse(RESET_MIN_NS);
      begin
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
          wait_cycles(1);
          if (!fetch_ready) fail("fetch_ready fell in an APB reset alone");
        end
      end
      begin
        wait (!apb_busy);
        apb_busy = 1'b1;
        @(negedge pclk);
        apb_active = 1'b1;
        apb_psel = 1'b1;
        apb_paddr = REG_ID;
        apb_pwrite = 1'b0;
        wait_pclk(1);
        apb_penable = 1'b1;
        wait_pclk(1);
        apb_active = 1'b0;
        apb_busy = 1'b0;
      end
    join
    apb_read(REG_ID, result);
    if (result.rdata != ID_VALUE) fail($sformatf("ID read %08h right after APB reset", result.rdata));
    apb_expect(REG_FUSE_EN, 32'hf);
    apb_expect(REG_CRACK_MODE, 32'h3);
    check_counters();
    wait_settled();
    after_reset_check();

    // in traffic
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      set_config(4'(rnd(0, 15)), 2'(rnd(0, 3)));
      ready_mode = READY_ALWAYS;
      /* verilator unroll_disable */
      repeat (60) send(random_row(90));
      wait_cycles(rnd(10, 60));
      apb_reset_pulse(RESET_MIN_NS + 20.0 * k);
      drain();
      wait_settled();
      after_reset_check();
    end

    // in each cycle of a configuration write and of a counter read
    /* verilator unroll_disable */
    for (int step = 0; step < 24; step++) begin
      reset_in_transfer(1, step % 2, 4.0 * TC_NS * (step / 2) + 0.1 * rnd(1, 9));
      apb_expect(REG_FUSE_EN, 32'hf);
      after_reset_step(step);
    end

    // register reads on clk in test mode
    test_mode_reads();
  endtask

  // ==========================================================================
  // Run: both resets, and counter reads around the core reset
  // ==========================================================================

  task automatic run_reset_both();
    apb_result_t result;
    cycle_limit = 20000;

    // from a random start state
    /* verilator unroll_disable */
    for (int k = 0; k < 3; k++) begin
      scramble(60);
      wait_cycles(rnd(30, 90));
      #($urandom % 1000 * 0.001);
      both_reset_pulse(RESET_MIN_NS + 10.0 * k);
      stim_q.delete();
      apb_expect(REG_FUSE_EN, 32'hf);
      apb_expect(REG_CRACK_MODE, 32'h3);
      check_counters();
      after_reset_check();
    end

    // in each cycle of a configuration write and of a counter read
    /* verilator unroll_disable */
    for (int step = 0; step < 24; step++) begin
      reset_in_transfer(2, step % 2, 4.0 * TC_NS * (step / 2) + 0.1 * rnd(1, 9));
      after_reset_step(step);
    end

    // counter reads started in each pclk cycle around the core reset's entry and release
    /* verilator unroll_disable */
    for (int offset = -3; offset <= 7; offset++) begin
      longint count_before;
      send(probe_row());
      drain();
      count_before = model_fused;
      fork
        begin
          wait_pclk(4);
          apb_read(REG_FUSED_PAIRS, result);
        end
        begin
          wait_pclk(4 + offset);
          #(0.5);
          core_reset_pulse(RESET_MIN_NS);
        end
      join
      if (result.slverr && result.rdata != 32'h0)
        fail($sformatf("counter read at entry offset %0d: error with data %08h", offset,
                       result.rdata));
      if (!result.slverr && result.rdata != 32'(count_before))
        fail($sformatf("counter read at entry offset %0d returned %0d, expected %0d", offset,
                       result.rdata, count_before));
      wait (fetch_ready === 1'b1);
    end
    /* verilator unroll_disable */
    for (int offset = -4; offset <= 6; offset++) begin
      fork
        core_reset_pulse(RESET_MIN_NS);
        begin
          wait_pclk(4 + offset);
          apb_read(REG_CRACKED, result);
        end
      join
      if (result.rdata != 32'h0)
        fail($sformatf("counter read at release offset %0d returned %08h", offset, result.rdata));
      wait (fetch_ready === 1'b1);
      after_reset_step(offset);
    end
  endtask

  // ==========================================================================
  // Run: everything at random
  // ==========================================================================

  task automatic run_random();
    cycle_limit = cycle + 12000;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      ready_mode = (rnd(0, 2) == 0) ? READY_ALWAYS : READY_RANDOM;
      ready_percent = rnd(20, 95);
      /* verilator unroll_disable */
      repeat (80) send(random_row(rnd(30, 100)), (rnd(0, 4) == 0) ? rnd(1, 5) : 0);
      if (rnd(0, 1) == 0) begin
        wait_cycles(rnd(10, 100));
        apb_write(REG_FUSE_EN, $urandom);
        apb_write(REG_CRACK_MODE, $urandom);
      end
      if (k == 5) begin
        wait_cycles(rnd(10, 60));
        core_reset_pulse(RESET_MIN_NS);
        stim_q.delete();
      end
      drain();
      wait_settled();
      ready_mode = READY_ALWAYS;
      check_counters();
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // set before any process runs, so a random start cannot begin a run early
  bit started = 1'b0;

  initial begin
    init_signals();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("seed=")) void'($urandom(seed));
    case (test_name)
      "workload", "latency", "nocrack", "decode", "fusion", "crack", "stall", "config",
      "reset_core", "reset_apb", "reset_both", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    power_on();
    started = 1'b1;
  end

  // one process per run keeps each one small for the simulator's compiler
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "nocrack") begin
      run_nocrack();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "decode") begin
      run_decode();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fusion") begin
      run_fusion();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "crack") begin
      run_crack();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      run_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (started);
    // The register map runs first, from the reset values, because the bench
    // holds twelve runs at most.
    if (test_name == "random") begin
      run_registers();
      run_random();
      finish_run();
    end
  end

  `include "tb/idu_tb_registers.svh"

endmodule
