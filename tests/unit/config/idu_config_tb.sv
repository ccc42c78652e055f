// ============================================================================
// idu_config_tb.sv
// Directed unit testbench of the configuration block
// ============================================================================

`timescale 1ps/1ps

module idu_config_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int unsigned clk_ps;
  int unsigned pclk_ps;
  int unsigned pclk_phase_ps;
  int unsigned seed;
  int unsigned reset_ps;
  int unsigned wait_limit;
  bit          started;

  logic clk       = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b0;
  logic presetn   = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;

  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 1176;
    end
    if (!$value$plusargs("pclk_ps=%d", pclk_ps)) begin
      pclk_ps = 10000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    pclk_phase_ps = $urandom_range(pclk_ps - 1, 1);

    // Minimum reset: three pclk periods and two clk periods, rounded up to
    // the specified 40 ns at the specified clocks.
    reset_ps = 3 * pclk_ps + 2 * clk_ps + 2000;
    if (reset_ps < 40000) begin
      reset_ps = 40000;
    end

    // wait states of a counter access that follows another
    wait_limit = 2 + (3 * clk_ps + pclk_ps - 1) / pclk_ps + (4 * clk_ps + pclk_ps - 1) / pclk_ps;
    started = 1'b1;
  end

  initial begin
    wait (started);
    forever begin
      #(clk_ps / 2) clk = ~clk;
    end
  end

  initial begin
    wait (started);
    #(pclk_phase_ps);
    forever begin
      #(pclk_ps / 2) pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        apb_clk;
  logic        core_reset_n;
  logic        apb_reset_n;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  fuse_en;
  logic [1:0]  crack_mode;
  logic        config_loaded;
  logic [2:0]  fused_increment   = '0;
  logic [3:0]  cracked_increment = '0;

  idu_clock_reset u_clock_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .apb_clk      (apb_clk),
    .core_reset_n (core_reset_n),
    .apb_reset_n  (apb_reset_n)
  );

  idu_config u_config (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .fuse_en           (fuse_en),
    .crack_mode        (crack_mode),
    .config_loaded     (config_loaded),
    .fused_increment   (fused_increment),
    .cracked_increment (cracked_increment)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] FUSE_EN     = 12'h004;
  localparam logic [11:0] CRACK_MODE  = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] FUSED_PAIRS = 12'h010;
  localparam logic [11:0] CRACKED     = 12'h014;
  localparam logic [31:0] ID_VALUE    = 32'h4944_5502;

  int  errors;
  time longest_reload  = 0;
  time shortest_reload = 1_000_000_000;
  time power_on_reload;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // ==========================================================================
  // Counter reference
  // ==========================================================================

  bit              increments_on;
  bit              increments_held;
  longint unsigned fused_total;
  longint unsigned cracked_total;
  logic            clear_fused;
  logic            clear_cracked;

  assign clear_fused   = u_config.u_core.command_valid & u_config.u_core.command_clear & !u_config.u_core.command_select;
  assign clear_cracked = u_config.u_core.command_valid & u_config.u_core.command_clear & u_config.u_core.command_select;

  // The totals count every event since the last clear, and a counter reads
  // its total or all ones once the total passes 0xFFFFFFFF.
  function automatic logic [31:0] saturated(input longint unsigned total);
    return (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // While increments_held is set, the saturation test drives the increments.
  always @(posedge clk) begin
    #(clk_ps / 8);
    if (increments_on) begin
      fused_increment   <= 3'($urandom_range(4, 0));
      cracked_increment <= 4'($urandom_range(8, 0));
    end else if (!increments_held) begin
      fused_increment   <= '0;
      cracked_increment <= '0;
    end
  end

  // The counters take each cycle's increments one cycle later.
  logic [2:0] fused_delayed;
  logic [3:0] cracked_delayed;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      fused_delayed   <= '0;
      cracked_delayed <= '0;
      fused_total     <= 0;
      cracked_total   <= 0;
    end else begin
      fused_delayed   <= fused_increment;
      cracked_delayed <= cracked_increment;
      fused_total     <= clear_fused ? 64'(fused_delayed) : fused_total + 64'(fused_delayed);
      cracked_total   <= clear_cracked ? 64'(cracked_delayed) : cracked_total + 64'(cracked_delayed);
    end
  end

  always @(negedge clk) begin
    if (core_reset_n === 1'b1 && started) begin
      if (u_config.u_core.fused_pairs !== saturated(fused_total)) begin
        fail($sformatf("FUSED_PAIRS counter %h, expected %h", u_config.u_core.fused_pairs, saturated(fused_total)));
      end
      if (u_config.u_core.cracked !== saturated(cracked_total)) begin
        fail($sformatf("CRACKED counter %h, expected %h", u_config.u_core.cracked, saturated(cracked_total)));
      end
    end
  end

  // ==========================================================================
  // Configuration monitor
  // ==========================================================================

  // While armed, the copies must hold the expected values whenever
  // config_loaded is high.
  bit         copies_armed;
  logic [3:0] expected_fuse_en;
  logic [1:0] expected_crack_mode;

  always @(negedge clk) begin
    if (copies_armed && config_loaded === 1'b1) begin
      if (fuse_en !== expected_fuse_en || crack_mode !== expected_crack_mode) begin
        fail($sformatf("copies %h/%h with config_loaded high, expected %h/%h",
                       fuse_en, crack_mode, expected_fuse_en, expected_crack_mode));
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int max_waits;

  // The master aborts its transfer when presetn falls, as a master on the
  // same bus reset would.
  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data,
                            output logic        error,
                            output int          waits,
                            output bit          aborted);
    waits   = 0;
    aborted = 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("access to %h hangs", address));
        $finish;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (!aborted && waits > max_waits) begin
      max_waits = waits;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output logic error);
    int waits;
    bit aborted;
    apb_access(1'b0, address, '0, read_data, error, waits, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] read_data;
    int          waits;
    bit          aborted;
    apb_access(1'b1, address, data, read_data, error, waits, aborted);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_value);
    logic [31:0] read_data;
    logic        error;
    apb_read(address, read_data, error);
    if (read_data !== value || error !== error_value) begin
      fail($sformatf("read %h gave %h err %b, expected %h err %b", address, read_data, error, value, error_value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic error_value);
    logic error;
    apb_write(address, data, error);
    if (error !== error_value) begin
      fail($sformatf("write %h gave err %b, expected %b", address, error, error_value));
    end
  endtask

  // Polls STATUS until the transfer is no longer pending.
  task automatic wait_config_landed();
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(STATUS, status, error);
      if (status[1:0] == 2'b00) begin
        return;
      end
    end
    fail("configuration transfer still pending");
  endtask

  // A counter read must return a value that the counter held during the access.
  task automatic check_counter_read(input logic [11:0] address);
    longint unsigned start_total;
    longint unsigned end_total;
    logic [31:0]     read_data;
    logic            error;
    start_total = (address == FUSED_PAIRS) ? fused_total : cracked_total;
    apb_read(address, read_data, error);
    end_total = (address == FUSED_PAIRS) ? fused_total : cracked_total;
    if (error !== 1'b0) begin
      fail($sformatf("counter read %h gave an error", address));
    end else if (32'(read_data - saturated(start_total)) > 32'(saturated(end_total) - saturated(start_total))) begin
      fail($sformatf("counter read %h gave %h, outside %h to %h", address, read_data, saturated(start_total),
                     saturated(end_total)));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    $display("test reset values");
    expect_read(ID, ID_VALUE, 1'b0);
    expect_read(FUSE_EN, 32'hF, 1'b0);
    expect_read(CRACK_MODE, 32'h3, 1'b0);
    expect_read(STATUS, 32'h0, 1'b0);
    expect_read(FUSED_PAIRS, 32'h0, 1'b0);
    expect_read(CRACKED, 32'h0, 1'b0);
    if (fuse_en !== 4'hF || crack_mode !== 2'h3 || config_loaded !== 1'b1) begin
      fail("copies after reset");
    end
  endtask

  task automatic test_register_map();
    $display("test register map");
    expect_read(12'h018, 32'h0, 1'b1);
    expect_read(12'h001, 32'h0, 1'b1);
    expect_read(12'h104, 32'h0, 1'b1);
    expect_read(12'hFFC, 32'h0, 1'b1);
    expect_write(12'h018, 32'hFFFF_FFFF, 1'b1);
    expect_write(12'h804, 32'h0, 1'b1);
    expect_write(ID, 32'h0, 1'b0);
    expect_read(ID, ID_VALUE, 1'b0);
    expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_read(STATUS, 32'h0, 1'b0);
    expect_read(FUSE_EN, 32'hF, 1'b0);
    expect_write(FUSE_EN, 32'hFFFF_FFF5, 1'b0);
    expect_read(FUSE_EN, 32'h5, 1'b0);
    expect_write(CRACK_MODE, 32'hFFFF_FFFE, 1'b0);
    expect_read(CRACK_MODE, 32'h2, 1'b0);
    wait_config_landed();
    if (fuse_en !== 4'h5 || crack_mode !== 2'h2) begin
      fail("copies after writes");
    end
  endtask

  task automatic test_config_writes();
    logic [3:0] fuse_value;
    logic [1:0] crack_value;
    $display("test configuration writes");
    for (int round = 0; round < 24; round++) begin
      fuse_value  = 4'($urandom);
      crack_value = 2'($urandom);
      expect_write(FUSE_EN, 32'(fuse_value), 1'b0);
      if (round % 3 != 0) begin
        expect_write(CRACK_MODE, 32'(crack_value), 1'b0);
      end else begin
        crack_value = crack_mode;
        expect_write(CRACK_MODE, 32'(crack_value), 1'b0);
      end
      if (round % 2 == 0) begin
        wait_config_landed();
        if (fuse_en !== fuse_value || crack_mode !== crack_value) begin
          fail($sformatf("copies %h/%h, expected %h/%h", fuse_en, crack_mode, fuse_value, crack_value));
        end
      end
    end
    wait_config_landed();
    if (fuse_en !== fuse_value || crack_mode !== crack_value) begin
      fail("last write did not land");
    end
  endtask

  task automatic test_counters();
    $display("test counters");
    increments_on = 1'b1;
    for (int round = 0; round < 40; round++) begin
      check_counter_read(($urandom % 2) ? FUSED_PAIRS : CRACKED);
      if (round % 7 == 3) begin
        expect_write(($urandom % 2) ? FUSED_PAIRS : CRACKED, 32'hFFFF_FFFF, 1'b0);
      end
    end
    increments_on = 1'b0;
    pclk_cycles(2);
    expect_write(FUSED_PAIRS, 32'h0, 1'b0);
    expect_write(CRACKED, 32'h0, 1'b0);
    expect_read(FUSED_PAIRS, 32'h0, 1'b0);
    expect_read(CRACKED, 32'h0, 1'b0);

    // past all ones
    @(negedge clk);
    force u_config.u_core.u_fused_pairs.count = 32'hFFFF_FFF0;
    force u_config.u_core.u_cracked.count = 32'hFFFF_FFF8;
    force fused_total = 64'hFFFF_FFF0;
    force cracked_total = 64'hFFFF_FFF8;
    @(negedge clk);
    release u_config.u_core.u_fused_pairs.count;
    release u_config.u_core.u_cracked.count;
    release fused_total;
    release cracked_total;
    increments_on = 1'b1;
    repeat (20) @(posedge clk);
    check_counter_read(FUSED_PAIRS);
    check_counter_read(CRACKED);
    increments_on = 1'b0;
    pclk_cycles(2);
    if (fused_total < 64'h1_0000_0000 || cracked_total < 64'h1_0000_0000) begin
      fail("counters did not pass all ones");
    end
  endtask

  // Programs both registers to 0 and pulses rst_n at its minimum length
  // with the core busy. The copies must read 0 whenever config_loaded is high.
  task automatic test_core_reset_alone();
    time released;
    time loaded;
    $display("test core reset alone");
    expect_write(FUSE_EN, 32'h0, 1'b0);
    expect_write(CRACK_MODE, 32'h0, 1'b0);
    wait_config_landed();
    expected_fuse_en    = 4'h0;
    expected_crack_mode = 2'h0;
    copies_armed        = 1'b1;
    increments_on       = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      #(offset * 837);
      rst_n = 1'b0;
      #(reset_ps);
      rst_n = 1'b1;
      released = $time;
      if (config_loaded !== 1'b0) begin
        fail("config_loaded high at the end of core reset");
      end
      wait (config_loaded === 1'b1);
      loaded = $time;
      if (loaded - released > longest_reload) begin
        longest_reload = loaded - released;
      end
      if (loaded - released < shortest_reload) begin
        shortest_reload = loaded - released;
      end
      expect_read(FUSE_EN, 32'h0, 1'b0);
      check_counter_read(FUSED_PAIRS);
      wait_config_landed();
    end
    increments_on = 1'b0;
    copies_armed  = 1'b0;
  endtask

  // Starts a counter access at every clk phase around rst_n assertion and
  // release. Each must end within the wait bound with data or an error.
  task automatic test_counter_access_at_core_reset();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          aborted;
    int          good;
    int          refused;
    int          step_ps;
    $display("test counter access at core reset");
    good    = 0;
    refused = 0;
    step_ps = clk_ps * 3 / 4;
    if (step_ps > pclk_ps / 3) begin
      step_ps = pclk_ps / 3;
    end
    increments_on = 1'b1;
    for (int step = -12; step < 40; step++) begin
      pclk_cycles(6);
      fork
        begin
          apb_access(step % 3 == 0, (step % 2) ? CRACKED : FUSED_PAIRS, '0, read_data, error, waits, aborted);
        end
        begin
          #(10000 + (step + 12) * step_ps);
          rst_n = 1'b0;
          #(reset_ps);
          rst_n = 1'b1;
        end
      join
      if (error === 1'b1) begin
        refused++;
        if (read_data !== 32'h0) begin
          fail("refused counter access returned data");
        end
      end else begin
        good++;
      end
      wait (config_loaded === 1'b1);
    end
    for (int step = 0; step < 40; step++) begin
      pclk_cycles(2);
      fork
        begin
          rst_n = 1'b0;
          #(reset_ps);
          rst_n = 1'b1;
        end
        begin
          #(reset_ps - 15000 + step * step_ps);
          apb_access(1'b0, FUSED_PAIRS, '0, read_data, error, waits, aborted);
          if (error === 1'b1) begin
            refused++;
          end else begin
            good++;
          end
        end
      join
      wait (config_loaded === 1'b1);
    end
    increments_on = 1'b0;
    $display("  %0d completed, %0d refused", good, refused);
    if (good == 0 || refused == 0) begin
      fail("the sweep did not reach both outcomes");
    end
  endtask

  // Pulses presetn at its minimum length at each phase of a configuration
  // write and of a counter access. The APB registers must return to their
  // reset values, and the copies must follow through a reload while
  // config_loaded stays high.
  task automatic test_apb_reset_alone();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          aborted;
    $display("test APB reset alone");
    increments_on = 1'b1;
    for (int step = 0; step < 60; step++) begin
      expect_write(FUSE_EN, 32'h6, 1'b0);
      expect_write(CRACK_MODE, 32'h1, 1'b0);
      if (step % 2) begin
        wait_config_landed();
      end
      fork
        begin
          apb_access(step % 3 == 0, (step % 2) ? CRACKED : FUSED_PAIRS, '0, read_data, error, waits, aborted);
        end
        begin
          #(step * (clk_ps * 3 / 4));
          presetn = 1'b0;
          #(reset_ps);
          presetn = 1'b1;
        end
      join
      if (config_loaded !== 1'b1) begin
        fail("config_loaded fell in an APB reset");
      end
      wait (presetn === 1'b1);
      pclk_cycles(1);
      expect_read(FUSE_EN, 32'hF, 1'b0);
      expect_read(CRACK_MODE, 32'h3, 1'b0);
      wait_config_landed();
      if (fuse_en !== 4'hF || crack_mode !== 2'h3) begin
        fail("copies did not return to reset values after an APB reset");
      end
      check_counter_read(CRACKED);
    end
    increments_on = 1'b0;
  endtask

  // Each kind of access in the first pclk cycle after each reset ends.
  task automatic test_first_cycle_after_reset();
    logic [11:0] addresses [6];
    logic [31:0] read_data;
    logic        error;
    $display("test first cycle after reset");
    addresses = '{ID, FUSE_EN, CRACK_MODE, STATUS, FUSED_PAIRS, 12'h020};
    foreach (addresses[index]) begin
      // APB reset: the setup phase is the first cycle with apb_reset_n high
      @(posedge pclk);
      presetn = 1'b0;
      #(reset_ps);
      presetn = 1'b1;
      wait (apb_reset_n === 1'b1);
      expect_read(addresses[index], index == 0 ? ID_VALUE : index == 1 ? 32'hF : index == 2 ? 32'h3 :
                  index == 3 ? 32'h2 : index == 4 ? saturated(fused_total) : 32'h0, index == 5);
      wait_config_landed();
      expect_write(FUSE_EN, 32'h9, 1'b0);
      wait_config_landed();
      @(posedge pclk);
      presetn = 1'b0;
      #(reset_ps);
      presetn = 1'b1;
      wait (apb_reset_n === 1'b1);
      expect_write(addresses[index], 32'hA, index >= 5);
      wait_config_landed();
    end

    // Setup phase ending on the kth pclk edge after presetn rises: the first
    // transfer is taken on the fourth edge.
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      logic [31:0] read_data;
      logic        error;
      int          waits;
      bit          aborted;
      @(posedge pclk);
      #(pclk_ps / 4);
      presetn = 1'b0;
      #(reset_ps);
      presetn = 1'b1;
      repeat (edge_number - 1) @(posedge pclk);
      apb_access(1'b0, ID, '0, read_data, error, waits, aborted);
      if (read_data !== ID_VALUE || waits != ((edge_number < 4) ? 4 - edge_number : 0)) begin
        fail($sformatf("read with setup on edge %0d after presetn: %h after %0d wait states",
                       edge_number, read_data, waits));
      end
      wait_config_landed();
    end

    // core reset: a counter access as soon as STATUS shows the core running
    expect_write(FUSE_EN, 32'h2, 1'b0);
    wait_config_landed();
    rst_n = 1'b0;
    #(reset_ps);
    rst_n = 1'b1;
    wait (u_config.u_apb.core_running_sync === 1'b1);
    expect_read(FUSED_PAIRS, 32'h0, 1'b0);
    expect_read(FUSE_EN, 32'h2, 1'b0);
    wait_config_landed();
    if (fuse_en !== 4'h2) begin
      fail("copy after core reset");
    end
  endtask

  // Both resets at their minimum length, at offsets to each other and to a
  // transfer in progress.
  task automatic test_both_resets();
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          aborted;
    $display("test both resets");
    for (int step = 0; step < 30; step++) begin
      expect_write(FUSE_EN, 32'h3, 1'b0);
      fork
        begin
          apb_access(step % 2, FUSED_PAIRS, '0, read_data, error, waits, aborted);
        end
        begin
          #(step * 1333);
          rst_n = 1'b0;
          #((step % 5) * 2111);
          presetn = 1'b0;
          #(reset_ps);
          rst_n = 1'b1;
          #((step % 3) * 3001);
          presetn = 1'b1;
        end
      join
      wait (config_loaded === 1'b1);
      wait_config_landed();
      expect_read(FUSE_EN, 32'hF, 1'b0);
      if (fuse_en !== 4'hF || crack_mode !== 2'h3) begin
        fail("copies after both resets");
      end
    end
  endtask

  // ==========================================================================
  // Saturation
  // ==========================================================================

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  int          saturation_checks;
  int          sums_below;
  int          sums_on;
  int          sums_above;
  int          clear_cases;
  int          read_cases;
  logic [31:0] deposit_fused;
  logic [31:0] deposit_cracked;

  task automatic expect_counts(input logic [31:0] fused_value, input logic [31:0] cracked_value, input string step);
    saturation_checks++;
    if (u_config.u_core.fused_pairs !== fused_value) begin
      fail($sformatf("saturation, %s: FUSED_PAIRS %h, expected %h", step, u_config.u_core.fused_pairs, fused_value));
    end
    if (u_config.u_core.cracked !== cracked_value) begin
      fail($sformatf("saturation, %s: CRACKED %h, expected %h", step, u_config.u_core.cracked, cracked_value));
    end
  endtask

  // Presets both counters and the reference totals between clock edges.
  task automatic deposit_counts(input logic [31:0] fused_value, input logic [31:0] cracked_value);
    deposit_fused   = fused_value;
    deposit_cracked = cracked_value;
    force u_config.u_core.u_fused_pairs.count = deposit_fused;
    force u_config.u_core.u_cracked.count     = deposit_cracked;
    force fused_total                         = 64'(deposit_fused);
    force cracked_total                       = 64'(deposit_cracked);
    #1;
    release u_config.u_core.u_fused_pairs.count;
    release u_config.u_core.u_cracked.count;
    release fused_total;
    release cracked_total;
  endtask

  // Called at a falling edge of clk, so the inputs are registered at the
  // next rising edge and added at the one after.
  task automatic drive_increments(input int unsigned fused_value, input int unsigned cracked_value);
    fused_increment   = 3'(fused_value);
    cracked_increment = 4'(cracked_value);
  endtask

  function automatic void count_sum(input longint unsigned sum);
    if (sum < 64'(ALL_ONES)) begin
      sums_below++;
    end else if (sum == 64'(ALL_ONES)) begin
      sums_on++;
    end else begin
      sums_above++;
    end
  endfunction

  // One increment from each start between 16 below all ones and all ones,
  // for every size that the registered input holds. The two counters start
  // at opposite ends of the range in each case.
  task automatic saturation_sums();
    logic [31:0] fused_start;
    logic [31:0] cracked_start;
    int unsigned fused_size;
    for (int offset = 0; offset <= 16; offset++) begin
      for (int unsigned size = 0; size < 16; size++) begin
        fused_start   = ALL_ONES - 32'(16 - offset);
        cracked_start = ALL_ONES - 32'(offset);
        fused_size    = size % 8;
        @(negedge clk);
        drive_increments(fused_size, size);
        @(negedge clk);
        deposit_counts(fused_start, cracked_start);
        drive_increments(0, 0);
        @(negedge clk);
        expect_counts(saturated(64'(fused_start) + fused_size), saturated(64'(cracked_start) + size),
                      $sformatf("%h plus %0d, %h plus %0d", fused_start, fused_size, cracked_start, size));
        count_sum(64'(fused_start) + fused_size);
        count_sum(64'(cracked_start) + size);
      end
    end
  endtask

  // A constant increment from 16 below all ones, held for 24 edges, then
  // random increments up to the register's largest value at all ones.
  task automatic saturation_hold();
    logic [31:0] fused_expected;
    logic [31:0] cracked_expected;
    int unsigned fused_size;
    for (int unsigned size = 1; size < 16; size++) begin
      fused_size = 1 + (size - 1) % 7;
      @(negedge clk);
      drive_increments(fused_size, size);
      @(negedge clk);
      fused_expected   = ALL_ONES - 16;
      cracked_expected = ALL_ONES - 16;
      deposit_counts(fused_expected, cracked_expected);
      repeat (24) begin
        @(negedge clk);
        fused_expected   = saturated(64'(fused_expected) + fused_size);
        cracked_expected = saturated(64'(cracked_expected) + size);
        expect_counts(fused_expected, cracked_expected, $sformatf("run of %0d and %0d", fused_size, size));
      end
      drive_increments(0, 0);
    end

    @(negedge clk);
    deposit_counts(ALL_ONES, ALL_ONES);
    repeat (200) begin
      drive_increments($urandom_range(7, 0), $urandom_range(15, 0));
      @(negedge clk);
      expect_counts(ALL_ONES, ALL_ONES, "random increments at all ones");
    end
    drive_increments(0, 0);
  endtask

  // Starts a counter access and presets both counters in the cycle in which
  // the core takes the command. The counters add the steady increments at
  // the next edge, and the command executes at the edge after that, so the
  // snapshot holds the count after the first edge.
  task automatic aligned_access(input logic        write,
                                input logic [11:0] address,
                                input logic [31:0] fused_start,
                                input logic [31:0] cracked_start,
                                input int unsigned fused_size,
                                input int unsigned cracked_size,
                                input logic [31:0] expected_read);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bit          aborted;
    logic [31:0] fused_expected;
    logic [31:0] cracked_expected;
    bit          clear_fused_edge;
    bit          clear_cracked_edge;
    string       step;
    step = $sformatf("%s %s from %h and %h, increments %0d and %0d", write ? "clear" : "read",
                     address == FUSED_PAIRS ? "FUSED_PAIRS" : "CRACKED", fused_start, cracked_start,
                     fused_size, cracked_size);
    fork
      begin
        apb_access(write, address, '0, read_data, error, waits, aborted);
      end
      begin
        @(negedge clk iff u_config.u_core.count_start === 1'b1);
        deposit_counts(fused_start, cracked_start);
        fused_expected   = fused_start;
        cracked_expected = cracked_start;
        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
          @(negedge clk);
          clear_fused_edge   = write && address == FUSED_PAIRS && edge_number == 2;
          clear_cracked_edge = write && address == CRACKED && edge_number == 2;
          fused_expected     = clear_fused_edge ? 32'(fused_size) : saturated(64'(fused_expected) + fused_size);
          cracked_expected   = clear_cracked_edge ? 32'(cracked_size) : saturated(64'(cracked_expected) + cracked_size);
          expect_counts(fused_expected, cracked_expected, $sformatf("%s, edge %0d", step, edge_number));
        end
      end
    join
    saturation_checks++;
    if (error !== 1'b0 || read_data !== expected_read) begin
      fail($sformatf("saturation, %s: access gave %h err %b, expected %h", step, read_data, error, expected_read));
    end
  endtask

  // Clears meeting all ones. Start values are given by the count after the
  // first edge: at all ones for a while, just saturated, landing on all ones
  // at the edge before the clear, saturating at the clear edge, and
  // saturating at the edge after it. The other counter stays at all ones.
  task automatic saturation_clears();
    int unsigned fused_sizes   [4] = '{0, 1, 4, 7};
    int unsigned cracked_sizes [4] = '{0, 1, 8, 15};
    int unsigned size;
    logic [31:0] starts [6];
    int          start_count;
    foreach (fused_sizes[index]) begin
      @(negedge clk);
      drive_increments(fused_sizes[index], cracked_sizes[index]);
      for (int select = 0; select < 2; select++) begin
        size   = select ? cracked_sizes[index] : fused_sizes[index];
        starts = '{ALL_ONES, ALL_ONES - size + 1, ALL_ONES - size, ALL_ONES - 2 * size + 1, ALL_ONES - 2 * size,
                   ALL_ONES - 3 * size + 1};
        start_count = (size == 0) ? 1 : 6;
        for (int start = 0; start < start_count; start++) begin
          if (select) begin
            aligned_access(1'b1, CRACKED, ALL_ONES - fused_sizes[index], starts[start], fused_sizes[index], size, '0);
          end else begin
            aligned_access(1'b1, FUSED_PAIRS, starts[start], ALL_ONES - cracked_sizes[index], size,
                           cracked_sizes[index], '0);
          end
          clear_cases++;
        end
      end
    end
    @(negedge clk);
    drive_increments(0, 0);
  endtask

  // Reads whose snapshot edge sees all ones: just saturated by a carry out,
  // just landed on all ones, held at all ones, and one count below it. The
  // other counter holds a small value so that a wrong select shows.
  task automatic saturation_reads();
    int unsigned fused_sizes   [4] = '{0, 1, 4, 7};
    int unsigned cracked_sizes [4] = '{0, 1, 8, 15};
    int unsigned size;
    logic [31:0] starts   [4];
    logic [31:0] expected [4];
    int          start_count;
    foreach (fused_sizes[index]) begin
      @(negedge clk);
      drive_increments(fused_sizes[index], cracked_sizes[index]);
      for (int select = 0; select < 2; select++) begin
        size        = select ? cracked_sizes[index] : fused_sizes[index];
        starts      = '{ALL_ONES, ALL_ONES - size + 1, ALL_ONES - size, ALL_ONES - size - 1};
        expected    = '{ALL_ONES, ALL_ONES, ALL_ONES, ALL_ONES - 1};
        start_count = (size == 0) ? 1 : 4;
        for (int start = 0; start < start_count; start++) begin
          if (select) begin
            aligned_access(1'b0, CRACKED, 32'h0000_1000, starts[start], fused_sizes[index], size, expected[start]);
          end else begin
            aligned_access(1'b0, FUSED_PAIRS, starts[start], 32'h0000_1000, size, cracked_sizes[index],
                           expected[start]);
          end
          read_cases++;
        end
      end
    end

    // unaligned reads at all ones, with the largest increments of a cycle
    @(negedge clk);
    drive_increments(4, 8);
    @(negedge clk);
    deposit_counts(ALL_ONES, ALL_ONES);
    for (int round = 0; round < 4; round++) begin
      expect_read((round % 2) ? CRACKED : FUSED_PAIRS, ALL_ONES, 1'b0);
      read_cases++;
    end
    @(negedge clk);
    drive_increments(0, 0);
  endtask

  // Core reset at all ones: the counters clear in reset, and after release
  // they count from 0. The second pulse keeps the increments running.
  task automatic saturation_core_reset();
    for (int pulse = 0; pulse < 2; pulse++) begin
      @(negedge clk);
      drive_increments(4 + 3 * pulse, 8 + 7 * pulse);
      @(negedge clk);
      deposit_counts(ALL_ONES - 1, ALL_ONES);
      repeat (3) begin
        @(negedge clk);
        expect_counts(ALL_ONES, ALL_ONES, "before core reset");
      end
      rst_n = 1'b0;
      @(negedge clk iff core_reset_n === 1'b0);
      @(negedge clk);
      expect_counts('0, '0, "in core reset");
      #(reset_ps);
      if (pulse == 0) begin
        @(negedge clk);
        drive_increments(0, 0);
      end
      rst_n = 1'b1;
      wait (config_loaded === 1'b1);
      @(negedge clk);
      if (pulse == 0) begin
        expect_counts('0, '0, "after core reset");
        expect_read(FUSED_PAIRS, '0, 1'b0);
        expect_read(CRACKED, '0, 1'b0);
      end else begin
        saturation_checks++;
        if (u_config.u_core.fused_pairs > 32'h0001_0000 || u_config.u_core.cracked > 32'h0001_0000) begin
          fail($sformatf("saturation: counters %h and %h after a core reset", u_config.u_core.fused_pairs,
                         u_config.u_core.cracked));
        end
        check_counter_read(FUSED_PAIRS);
        check_counter_read(CRACKED);
      end
      @(negedge clk);
      drive_increments(0, 0);
    end
  endtask

  task automatic test_counter_saturation();
    int errors_before;
    $display("test counter saturation");
    errors_before   = errors;
    increments_on   = 1'b0;
    pclk_cycles(2);
    @(negedge clk);
    increments_held = 1'b1;
    drive_increments(0, 0);

    saturation_sums();
    saturation_hold();
    saturation_clears();
    saturation_reads();
    saturation_core_reset();

    @(negedge clk);
    drive_increments(0, 0);
    increments_held = 1'b0;
    pclk_cycles(2);
    expect_write(FUSED_PAIRS, 32'h0, 1'b0);
    expect_write(CRACKED, 32'h0, 1'b0);
    expect_read(FUSED_PAIRS, 32'h0, 1'b0);
    expect_read(CRACKED, 32'h0, 1'b0);

    $display("  sums below all ones %0d, on it %0d, above it %0d; %0d clears, %0d reads, 2 core resets",
             sums_below, sums_on, sums_above, clear_cases, read_cases);
    if (errors == errors_before) begin
      $display("saturation: PASS, %0d checks", saturation_checks);
    end else begin
      $display("saturation: FAIL, %0d errors, %0d checks", errors - errors_before, saturation_checks);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors    = 0;
    max_waits = 0;
    wait (started);
    #(reset_ps);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait (config_loaded === 1'b1);
    power_on_reload = $time - reset_ps;
    $display("clk %0d ps, pclk %0d ps, pclk phase %0d ps, reset %0d ps", clk_ps, pclk_ps, pclk_phase_ps, reset_ps);
    @(posedge pclk);

    test_reset_values();
    test_register_map();
    test_config_writes();
    test_counters();
    test_counter_saturation();
    test_core_reset_alone();
    test_counter_access_at_core_reset();
    test_apb_reset_alone();
    test_first_cycle_after_reset();
    test_both_resets();

    $display("rst_n high to config_loaded high: power-on %0d ps, core reset %0d to %0d ps",
             power_on_reload, shortest_reload, longest_reload);
    $display("longest wait: %0d pclk cycles, limit %0d", max_waits, wait_limit);
    if (max_waits > wait_limit) begin
      fail("wait bound exceeded");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("APB state %0d, config request %b, count request %b, core running %b, config_loaded %b",
             u_config.u_apb.state, u_config.u_apb.config_request, u_config.u_apb.count_request,
             u_config.u_core.core_running, config_loaded);
    $error("watchdog");
    $finish;
  end

endmodule
