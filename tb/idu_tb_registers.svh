// ============================================================================
// idu_tb_registers.svh
// Register map and collision run of the testbench
// ============================================================================

`ifndef IDU_TB_REGISTERS_SVH
`define IDU_TB_REGISTERS_SVH

  // ==========================================================================
  // Rows and micro-ops seen at the ports
  // ==========================================================================

  // Rows captured and micro-ops taken while a case watches, in order. Edges
  // are numbered from the first rising clk edge of the run.
  bit           watch_on;
  idu_bundle_t  watch_rows [$];
  longint       watch_capture [$];
  longint       watch_done [$];
  int           watch_config [$];
  logic [111:0] watch_uops [$];
  longint       watch_uop_edge [$];

  // rising clk edges at or before a time
  function automatic longint edge_index(input realtime at_ns);
    longint at_ps;
    longint period_ps;
    at_ps = longint'(at_ns * 1000.0);
    period_ps = longint'(clk_period_ns * 1000.0);
    return (at_ps < period_ps / 2) ? 0 : (at_ps - period_ps / 2) / period_ps + 1;
  endfunction

  // a pclk edge that meets a clk edge may be taken either way, so no window starts there
  function automatic bit meets_clk_edge(input realtime at_ns);
    longint at_ps;
    longint period_ps;
    at_ps = longint'(at_ns * 1000.0);
    period_ps = longint'(clk_period_ns * 1000.0);
    return at_ps >= period_ps / 2 && (at_ps - period_ps / 2) % period_ps == 0;
  endfunction

  always @(posedge clk) begin
    if (watch_on && rst_n) begin
      if (fetch_valid && fetch_ready && offer != null) begin
        watch_rows.push_back(offer.bundle);
        watch_capture.push_back(edge_index($realtime));
      end
      if (rename_valid && rename_ready) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          if (rename_slot_valid[i]) begin
            watch_uops.push_back(rename_uop[112 * i +: 112]);
            watch_uop_edge.push_back(edge_index($realtime));
          end
        end
      end
    end
  end

  task automatic watch_start();
    watch_rows.delete();
    watch_capture.delete();
    watch_done.delete();
    watch_config.delete();
    watch_uops.delete();
    watch_uop_edge.delete();
    watch_on = 1'b1;
  endtask

  // Each row is matched to the first candidate configuration, from the one of
  // the row before on, that gives its micro-ops, so rows never go back.
  function automatic bit watch_match(input idu_cfg_t candidates [$]);
    int position;
    int current;
    position = 0;
    current = 0;
    /* verilator unroll_disable */
    foreach (watch_rows[r]) begin
      int found;
      found = -1;
      /* verilator unroll_disable */
      for (int c = current; c < candidates.size(); c++) begin
        idu_row row;
        bit     same;
        row = model.expand(watch_rows[r], candidates[c]);
        same = position + row.uops.size() <= watch_uops.size();
        /* verilator unroll_disable */
        for (int k = 0; same && k < row.uops.size(); k++)
          same = uop_equal(row.uops[k], watch_uops[position + k]);
        if (same) begin
          found = c;
          position += row.uops.size();
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("row %0d captured at edge %0d matches no configuration in order", r,
                       watch_capture[r]));
        return 1'b0;
      end
      current = found;
      watch_config.push_back(found);
      watch_done.push_back(watch_uop_edge[position - 1]);
    end
    if (position != watch_uops.size()) begin
      fail($sformatf("%0d micro-ops out after the watched rows", watch_uops.size() - position));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Rows
  // ==========================================================================

  // CMP and B.cond, an LDP and plain instructions, slot 7 invalid: the fusion
  // and the pair crack both show, and the row stays at 8 micro-ops or fewer
  function automatic idu_bundle_t config_row();
    /* verilator no_inline_task */
    word_t slot [8];
    gen_cmp_pair(slot[0], slot[1]);
    slot[2] = ldp_x(rnd(0, 9), rnd(10, 19), rnd(20, 30), rnd(-64, 63));
    /* verilator unroll_disable */
    for (int i = 3; i < 8; i++) slot[i] = gen_plain();
    return bundle_of(slot, 8'h7f);
  endfunction

  // 1 to 4 compare pairs and no more LDPs than pairs, at most 8 micro-ops
  // under FUSE_EN 0xF and CRACK_MODE 0x3
  function automatic idu_bundle_t counter_row();
    /* verilator no_inline_task */
    word_t slot [8];
    int pairs;
    int loads;
    int next;
    pairs = rnd(1, 4);
    loads = rnd(0, (pairs < 8 - 2 * pairs) ? pairs : 8 - 2 * pairs);
    next = 0;
    /* verilator unroll_disable */
    for (int p = 0; p < pairs; p++) begin
      gen_cmp_pair(slot[next], slot[next + 1]);
      next += 2;
    end
    /* verilator unroll_disable */
    for (int l = 0; l < loads; l++) slot[next++] = ldp_x(rnd(0, 9), rnd(10, 19), rnd(20, 30), rnd(-64, 63));
    while (next < 8) slot[next++] = gen_plain();
    return bundle_of(slot, 8'hff);
  endfunction

  // ==========================================================================
  // Transfers with exact outcomes
  // ==========================================================================

  int reg_checks;

  task automatic reg_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input logic [31:0] rdata, input bit slverr, input int waits_low,
                           input int waits_high, output apb_result_t result);
    apb_do(write, addr, wdata, result);
    reg_checks++;
    if (result.aborted) begin
      fail($sformatf("APB %s of %03h aborted", write ? "write" : "read", addr));
      return;
    end
    if (result.slverr != slverr)
      fail($sformatf("APB %s of %03h: pslverr %0b, expected %0b", write ? "write" : "read", addr,
                     result.slverr, slverr));
    if (result.rdata != (write ? 32'h0 : rdata))
      fail($sformatf("APB %s of %03h: data %08h, expected %08h", write ? "write" : "read", addr,
                     result.rdata, write ? 32'h0 : rdata));
    if (result.waits < waits_low || result.waits > waits_high)
      fail($sformatf("APB %s of %03h: %0d wait states, expected %0d to %0d", write ? "write" : "read",
                     addr, result.waits, waits_low, waits_high));
  endtask

  task automatic reg_read(input logic [11:0] addr, input logic [31:0] rdata);
    apb_result_t result;
    reg_check(1'b0, addr, 32'h0, rdata, 1'b0, is_counter(addr) ? 3 : 0, is_counter(addr) ? 4 : 0, result);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_result_t result;
    reg_check(1'b1, addr, wdata, 32'h0, 1'b0, is_counter(addr) ? 3 : 0, is_counter(addr) ? 4 : 0, result);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Reset values, field widths, and the PENDING bit right after a write
  task automatic registers_map();
    reg_read(REG_ID, ID_VALUE);
    reg_read(REG_FUSE_EN, 32'hf);
    reg_read(REG_CRACK_MODE, 32'h3);
    reg_read(REG_STATUS, 32'h0);
    reg_read(REG_FUSED_PAIRS, 32'h0);
    reg_read(REG_CRACKED, 32'h0);

    reg_write(REG_FUSE_EN, 32'hffff_fff5);
    reg_read(REG_STATUS, 32'h2);
    reg_read(REG_FUSE_EN, 32'h5);
    reg_write(REG_CRACK_MODE, 32'hffff_fffe);
    reg_read(REG_CRACK_MODE, 32'h2);
    reg_write(REG_FUSE_EN, 32'hffff_fff0);
    reg_read(REG_FUSE_EN, 32'h0);
    reg_write(REG_CRACK_MODE, 32'hffff_fffc);
    reg_read(REG_CRACK_MODE, 32'h0);
    set_config(4'hf, 2'h3);
    reg_read(REG_STATUS, 32'h0);
    $display("case map: reset values, fields and PENDING checked");
  endtask

  // Writes to ID and STATUS, and every kind of unmapped offset, change nothing
  task automatic registers_no_effect();
    apb_result_t result;
    logic [11:0] unmapped [20];
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h100, 12'h400, 12'h800, 12'hffc,
                 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h009, 12'h00d, 12'h011,
                 12'h012, 12'h013, 12'h015, 12'h017};

    // counters away from 0 first
    ready_mode = READY_ALWAYS;
    /* verilator unroll_disable */
    repeat (24) send(counter_row());
    drain();
    check_counters();

    reg_write(REG_ID, 32'hffff_ffff);
    reg_write(REG_STATUS, 32'hffff_ffff);
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      reg_check(1'b1, unmapped[i], 32'hffff_ffff, 32'h0, 1'b1, 0, 0, result);
      reg_check(1'b0, unmapped[i], 32'h0, 32'h0, 1'b1, 0, 0, result);
    end

    // no transfer was started, no register or counter changed
    reg_read(REG_STATUS, 32'h0);
    reg_read(REG_ID, ID_VALUE);
    reg_read(REG_FUSE_EN, 32'hf);
    reg_read(REG_CRACK_MODE, 32'h3);
    reg_read(REG_FUSED_PAIRS, 32'(model_fused));
    reg_read(REG_CRACKED, 32'(model_cracked));
    $display("case read-only and unmapped: %0d offsets", $size(unmapped));
  endtask

  // A counter read returns the events of a whole number of rows, counted
  // from the last clear, and the boundary lies between the rows that had
  // left before the setup phase and the rows captured by the completing edge.
  task automatic registers_counter_read();
    idu_cfg_t    candidates [$];
    logic [11:0] read_addr [$];
    longint      read_value [$];
    longint      read_setup [$];
    longint      read_end [$];
    longint      fused_prefix [$];
    longint      cracked_prefix [$];
    bit          traffic_done;

    set_config(4'hf, 2'h3);
    reg_write(REG_FUSED_PAIRS, 32'h0);
    reg_write(REG_CRACKED, 32'h0);
    watch_start();
    traffic_done = 1'b0;
    fork
      begin
        /* verilator unroll_disable */
        repeat (700) send(counter_row());
        wait (stim_q.size() == 0);
        traffic_done = 1'b1;
      end
      begin
        int which;
        which = 0;
        wait_pclk(8);
        while (!traffic_done) begin
          apb_result_t result;
          logic [11:0] addr;
          addr = which[0] ? REG_CRACKED : REG_FUSED_PAIRS;
          apb_read(addr, result);
          if (result.slverr || result.aborted) fail("counter read in traffic ended in error");
          read_addr.push_back(addr);
          read_value.push_back(result.rdata);
          read_end.push_back(edge_index($realtime));
          read_setup.push_back(edge_index($realtime - real'(result.waits + 1) * TP_NS));
          which++;
          wait_pclk(rnd(0, 6));
        end
      end
    join
    drain();
    watch_on = 1'b0;

    candidates.push_back(reg_cfg());
    if (!watch_match(candidates)) return;
    fused_prefix.push_back(0);
    cracked_prefix.push_back(0);
    /* verilator unroll_disable */
    foreach (watch_rows[r]) begin
      idu_row row;
      row = model.expand(watch_rows[r], candidates[0]);
      fused_prefix.push_back(fused_prefix[r] + row.fused);
      cracked_prefix.push_back(cracked_prefix[r] + row.cracked);
    end

    /* verilator unroll_disable */
    foreach (read_value[i]) begin
      int low;
      int high;
      bit found;
      low = 0;
      high = 0;
      /* verilator unroll_disable */
      foreach (watch_rows[r]) begin
        if (watch_done[r] <= read_setup[i]) low = r + 1;
        if (watch_capture[r] <= read_end[i]) high = r + 1;
      end
      found = 1'b0;
      /* verilator unroll_disable */
      for (int j = low; j <= high; j++) begin
        if ((read_addr[i] == REG_FUSED_PAIRS ? fused_prefix[j] : cracked_prefix[j]) == read_value[i])
          found = 1'b1;
      end
      reg_checks++;
      if (!found)
        fail($sformatf("%s read %0d in traffic, not the count of rows 0 to j - 1 for any j in %0d to %0d",
                       read_addr[i] == REG_FUSED_PAIRS ? "FUSED_PAIRS" : "CRACKED", read_value[i], low,
                       high));
    end
    reg_read(REG_FUSED_PAIRS, 32'(fused_prefix[watch_rows.size()]));
    reg_read(REG_CRACKED, 32'(cracked_prefix[watch_rows.size()]));
    $display("case counter read in traffic: %0d reads over %0d rows", read_value.size(), watch_rows.size());
  endtask

  // A clear that meets increments: the count after it holds the events of a
  // whole number of the last rows, none lost and none twice, and the other
  // counter goes on.
  task automatic registers_counter_clear();
    idu_cfg_t candidates [$];
    set_config(4'hf, 2'h3);
    candidates.push_back(reg_cfg());
    /* verilator unroll_disable */
    for (int step = 0; step < 6; step++) begin
      apb_result_t result;
      longint      clear_setup;
      longint      clear_end;
      longint      fused_total;
      longint      fused_suffix;
      longint      cracked_before;
      int          low;
      int          high;
      bit          found;

      cracked_before = model_cracked;
      watch_start();
      /* verilator unroll_disable */
      repeat (260) send(counter_row());
      wait_pclk(rnd(4, 9));
      apb_do(1'b1, REG_FUSED_PAIRS, $urandom, result);
      clear_end = edge_index($realtime);
      clear_setup = edge_index($realtime - real'(result.waits + 1) * TP_NS);
      drain();
      watch_on = 1'b0;
      if (!watch_match(candidates)) return;

      apb_read(REG_FUSED_PAIRS, result);
      low = 0;
      high = 0;
      fused_total = 0;
      /* verilator unroll_disable */
      foreach (watch_rows[r]) begin
        if (watch_done[r] <= clear_setup) low = r + 1;
        if (watch_capture[r] <= clear_end) high = r + 1;
        fused_total += model.expand(watch_rows[r], candidates[0]).fused;
      end
      found = 1'b0;
      fused_suffix = fused_total;
      /* verilator unroll_disable */
      foreach (watch_rows[r]) begin
        if (r >= low && r <= high && fused_suffix == result.rdata) found = 1'b1;
        fused_suffix -= model.expand(watch_rows[r], candidates[0]).fused;
      end
      if (high == watch_rows.size() && fused_suffix == result.rdata) found = 1'b1;
      reg_checks++;
      if (low == 0 || high >= watch_rows.size())
        fail($sformatf("clear %0d did not fall inside the traffic (rows %0d to %0d of %0d)", step, low,
                       high, watch_rows.size()));
      if (!found)
        fail($sformatf("FUSED_PAIRS read %0d after a clear in traffic, not the count of rows j on for any j in %0d to %0d",
                       result.rdata, low, high));

      // the model counts from the clear's completion, so it takes the value read
      model_fused = result.rdata;
      reg_read(REG_CRACKED, 32'(model_cracked));
      if (model_cracked == cracked_before) fail("CRACKED did not count during the clear of FUSED_PAIRS");
    end
    $display("case clear in traffic: 6 clears");
  endtask

  // Rows take the copies at capture. After a write completes on an idle
  // channel, rows captured at the first three clk edges keep the old value,
  // none is captured at the fourth, and every row from the fifth uses the new
  // value. A write that finds a transfer in flight lands within 5Tp + 3Tc.
  task automatic registers_config_in_flight();
    idu_cfg_t candidates [$];
    longint   write_edge [$];
    bit       write_idle [$];
    bit       write_judged [$];
    longint   write_deadline [$];
    bit       traffic_done;

    set_config(4'hf, 2'h3);
    candidates.push_back(reg_cfg());
    watch_start();
    traffic_done = 1'b0;
    fork
      begin
        /* verilator unroll_disable */
        repeat (1400) send(config_row());
        wait (stim_q.size() == 0);
        traffic_done = 1'b1;
      end
      begin
        wait_pclk(6);
        /* verilator unroll_disable */
        for (int step = 0; step < 10 && !traffic_done; step++) begin
          idu_cfg_t value;
          bit       both;
          value = reg_cfg();
          both = step % 5 == 4;
          if (both || step % 2 == 0) value.fuse_en = value.fuse_en[0] ? 4'h0 : 4'hf;
          if (both || step % 2 == 1) value.crack_mode = value.crack_mode[0] ? 2'h0 : 2'h3;
          if (both || step % 2 == 0) begin
            apb_write(REG_FUSE_EN, {28'h0, value.fuse_en});
            candidates.push_back(reg_cfg());
            write_edge.push_back(edge_index($realtime));
            write_judged.push_back(!meets_clk_edge($realtime));
            write_idle.push_back(1'b1);
            write_deadline.push_back(edge_index($realtime + 3.0 * TC_NS) + 2);
          end
          if (both || step % 2 == 1) begin
            apb_write(REG_CRACK_MODE, {30'h0, value.crack_mode});
            // behind a transfer in flight the specification's bound is 5Tp + 3Tc
            if (both) cfg_due[cfg_due.size() - 1] = edge_index($realtime + 5.0 * TP_NS + 3.0 * TC_NS) + 1;
            candidates.push_back(reg_cfg());
            write_edge.push_back(edge_index($realtime));
            write_judged.push_back(!meets_clk_edge($realtime));
            write_idle.push_back(!both);
            write_deadline.push_back(edge_index($realtime + 5.0 * TP_NS + 3.0 * TC_NS) + 2);
          end
          wait_settled();
          wait_pclk(rnd(1, 4));
        end
      end
    join
    drain();
    watch_on = 1'b0;
    if (!watch_match(candidates)) return;

    // the candidates after the first are the writes, in order
    /* verilator unroll_disable */
    foreach (write_edge[k]) begin
      int early;
      int late;
      early = 0;
      late = 0;
      if (!write_judged[k]) continue;
      /* verilator unroll_disable */
      foreach (watch_rows[r]) begin
        longint after;
        after = watch_capture[r] - write_edge[k];
        if (after >= 1 && after <= 3 && watch_config[r] > k) begin
          fail($sformatf("row captured at edge %0d after a write used it", after));
        end
        if (after == 4 && write_idle[k]) begin
          fail("a row was captured at the fourth clk edge after a configuration write");
        end
        if (watch_capture[r] >= write_deadline[k] && watch_config[r] < k + 1) begin
          fail($sformatf("row captured at edge %0d after a write still used the older value", after));
        end
        if (after >= 1 && after <= 3) early++;
        if (watch_capture[r] >= write_deadline[k] && watch_capture[r] < write_deadline[k] + 4) late++;
      end
      reg_checks++;
      if (early != 3 || late == 0)
        fail($sformatf("write %0d: %0d rows in the first three edges and %0d after its deadline", k,
                       early, late));
    end
    $display("case configuration write with rows in flight: %0d writes over %0d rows",
             write_edge.size(), watch_rows.size());
  endtask

  // Core reset alone: accesses during it, and counter accesses from the
  // first pclk edge after rst_n rises until the core is seen running
  task automatic registers_core_reset();
    realtime rise_ns;
    bit      running_seen;

    // during the reset
    ready_mode = READY_ALWAYS;
    /* verilator unroll_disable */
    repeat (12) send(counter_row());
    drain();
    fork
      core_reset_pulse(200.0);
      begin
        apb_result_t result;
        #(2.0 * TC_NS + 2.0 * TP_NS + 0.5);
        reg_read(REG_STATUS, 32'h1);
        reg_check(1'b0, REG_FUSED_PAIRS, 32'h0, 32'h0, 1'b1, 0, 0, result);
        reg_check(1'b1, REG_CRACKED, 32'hffff_ffff, 32'h0, 1'b1, 0, 0, result);
        reg_read(REG_ID, ID_VALUE);
        reg_write(REG_FUSE_EN, 32'h0);
        reg_write(REG_CRACK_MODE, 32'h0);
        reg_read(REG_FUSE_EN, 32'h0);
      end
    join

    // rows after the reset use the values written during it
    wait (fetch_ready === 1'b1);
    watch_start();
    /* verilator unroll_disable */
    repeat (6) send(config_row());
    drain();
    watch_on = 1'b0;
    begin
      idu_cfg_t candidates [$];
      candidates.push_back(reg_cfg());
      void'(watch_match(candidates));
    end
    wait_settled();

    // the first pclk edge after the release, and on until the core is seen running
    @(negedge pclk);
    running_seen = 1'b0;
    fork
      core_reset_pulse(RESET_MIN_NS + 1.0);
      begin
        #(RESET_MIN_NS - 2.0);
        rise_ns = $realtime + 3.0;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          apb_result_t result;
          realtime     setup_ns;
          apb_read(i[0] ? REG_CRACKED : REG_FUSED_PAIRS, result);
          setup_ns = $realtime - real'(result.waits + 1) * TP_NS;
          if (i == 0 && setup_ns > rise_ns + TP_NS) fail("the first counter read missed the first edge");
          reg_checks++;
          if (result.slverr) begin
            if (running_seen) fail("counter read ended in error after one had completed");
            if (setup_ns > rise_ns + 3.0 * TC_NS + 3.0 * TP_NS)
              fail($sformatf("counter read %.1f ns after the release ended in error", setup_ns - rise_ns));
            if (result.waits != 0 || result.rdata != 32'h0) fail("error response with wait states or data");
          end else begin
            if (setup_ns < rise_ns + 2.0 * TC_NS + TP_NS)
              fail($sformatf("counter read %.1f ns after the release completed", setup_ns - rise_ns));
            if (result.rdata != 32'h0) fail($sformatf("counter read %08h after a core reset", result.rdata));
            running_seen = 1'b1;
          end
        end
        if (!running_seen) fail("no counter read completed after the core reset");
      end
    join
    set_config(4'hf, 2'h3);
    $display("case core reset: accesses during it and from the first edge after it");
  endtask

  // A counter read with the core reset asserted at points across its transfer:
  // the count captured before the reset, or an error with data 0
  task automatic registers_counter_core_reset();
    /* verilator unroll_disable */
    for (int step = 0; step < 6; step++) begin
      ready_mode = READY_ALWAYS;
      /* verilator unroll_disable */
      repeat (4) send(counter_row());
      drain();
      reset_in_transfer(0, 1'b1, 2.0 + 9.0 * step + real'($urandom % 1000) / 1000.0);
      reg_checks++;
    end
    set_config(4'hf, 2'h3);
    $display("case counter read across a core reset: 6 points");
  endtask

  // A transfer held through the APB reset is answered as if its setup phase
  // ended on the first pclk edge after release.
  task automatic held_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [31:0] rdata);
    int      edges;
    bit      done;
    realtime rise_ns;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_active = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    fork
      apb_reset_pulse(RESET_MIN_NS);
    join_none
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    wait (presetn === 1'b1);
    rise_ns = $realtime;
    edges = 0;
    done = 1'b0;
    while (!done && edges < 12) begin
      @(posedge pclk);
      edges++;
      done = apb_pready;
    end
    reg_checks++;
    if (edges != 5)
      fail($sformatf("transfer held through the APB reset ended at edge %0d after release, expected 5", edges));
    if (apb_pslverr) fail("transfer held through the APB reset ended in error");
    if (apb_prdata != (write ? 32'h0 : rdata))
      fail($sformatf("transfer held through the APB reset returned %08h", apb_prdata));
    if (write && addr == REG_FUSE_EN) begin
      apb_result_t result;
      idu_cfg_t    value;
      value = reg_cfg();
      value.fuse_en = wdata[3:0];
      cfg_push(value, -1);
      result.rdata = apb_prdata;
      result.slverr = apb_pslverr;
      result.waits = 3;
      result.aborted = 1'b0;
      apb_complete(write, addr, wdata, result);
    end
    apb_active = 1'b0;
    apb_busy = 1'b0;
  endtask

  // APB reset alone: a transfer held through it, and a transfer whose setup
  // phase ends on each of the first four edges after release
  task automatic registers_apb_reset();
    apb_result_t result;
    logic [11:0] addr [4];
    logic [31:0] value [4];
    int          waits_low [4];
    int          waits_high [4];

    // 3, 2, 1 and 0 wait states more than usual, and a counter's 3 or 4 at edge 2
    addr = '{REG_STATUS, REG_FUSED_PAIRS, REG_CRACK_MODE, REG_FUSE_EN};
    waits_low = '{3, 5, 1, 0};
    waits_high = '{3, 6, 1, 0};

    reg_write(REG_FUSE_EN, 32'h5);
    reg_write(REG_CRACK_MODE, 32'h1);
    wait_settled();
    held_transfer(1'b0, REG_FUSE_EN, 32'h0, 32'hf);
    wait_settled();
    reg_write(REG_FUSE_EN, 32'h5);
    wait_settled();
    held_transfer(1'b1, REG_FUSE_EN, 32'ha, 32'h0);
    reg_read(REG_FUSE_EN, 32'ha);
    reg_read(REG_CRACK_MODE, 32'h3);
    wait_settled();

    /* verilator unroll_disable */
    for (int e = 1; e <= 4; e++) begin
      reg_write(REG_FUSE_EN, 32'h5);
      wait_settled();
      value = '{32'h2, 32'(model_fused), 32'h3, 32'hf};
      @(negedge pclk);
      fork
        apb_reset_pulse(RESET_MIN_NS);
        begin
          #(RESET_MIN_NS + TP_NS * real'(e - 1) - 1.0);
          apb_read(addr[e - 1], result);
        end
      join
      reg_checks++;
      if (result.slverr || result.aborted) fail($sformatf("read at edge %0d after the APB reset failed", e));
      if (result.rdata != value[e - 1])
        fail($sformatf("read of %03h at edge %0d after the APB reset returned %08h, expected %08h",
                       addr[e - 1], e, result.rdata, value[e - 1]));
      if (result.waits < waits_low[e - 1] || result.waits > waits_high[e - 1])
        fail($sformatf("read at edge %0d after the APB reset took %0d wait states", e, result.waits));
      wait_settled();
    end

    // rows after it use the reset values
    watch_start();
    /* verilator unroll_disable */
    repeat (6) send(config_row());
    drain();
    watch_on = 1'b0;
    begin
      idu_cfg_t candidates [$];
      candidates.push_back(reg_cfg());
      void'(watch_match(candidates));
    end
    $display("case APB reset: a transfer held through it, reads at edges 1 to 4 after it");
  endtask

  // With test_mode high and scan_en low the APB flops run on clk, so a
  // register transfer takes no wait state counted in clk cycles, whatever
  // pclk does. The select is switched while both clocks are low.
  task automatic registers_test_mode();
    int late;
    drain();
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    apb_active = 1'b1;
    apb_in_access = 1'b1;
    do @(negedge clk); while (pclk !== 1'b0);
    test_mode = 1'b1;
    late = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      int edges;
      @(negedge clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = i[0] ? REG_ID : REG_FUSE_EN;
      apb_pwdata = '0;
      @(negedge clk);
      apb_penable = 1'b1;
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
      end while (!apb_pready && edges < 8);
      reg_checks++;
      if (edges != 1 || apb_pslverr || apb_prdata != (i[0] ? ID_VALUE : 32'hf)) late++;
      @(negedge clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if (late != 0) fail($sformatf("%0d of 24 transfers in test mode were not answered on the next clk edge", late));
    do @(negedge clk); while (pclk !== 1'b0);
    test_mode = 1'b0;
    apb_in_access = 1'b0;
    apb_active = 1'b0;
    apb_busy = 1'b0;
    $display("case test mode: 24 transfers on clk");
  endtask

  task automatic run_registers();
    cycle_limit = 40000;
    watch_on = 1'b0;
    reg_checks = 0;
    registers_map();
    registers_no_effect();
    registers_counter_read();
    registers_counter_clear();
    registers_config_in_flight();
    registers_core_reset();
    registers_counter_core_reset();
    registers_apb_reset();
    registers_test_mode();
    $display("registers: %0d transfer and window checks", reg_checks);
  endtask

`endif
