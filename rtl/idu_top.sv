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

  // ==========================================================================
  // Clocks, resets and configuration
  // ==========================================================================

  logic       apb_clk;
  logic       core_reset_n;
  logic       apb_reset_n;
  logic [3:0] fuse_en;
  logic [1:0] crack_mode;
  logic       config_loaded;
  logic       config_update;
  logic [2:0] fused_increment;
  logic [3:0] cracked_increment;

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
    .config_update     (config_update),
    .fused_increment   (fused_increment),
    .cracked_increment (cracked_increment)
  );

  // ==========================================================================
  // F0: predecode and broadcast
  // ==========================================================================

  logic [1:0]  pin_count [8];
  logic [3:0]  pin_valid_count;
  logic [4:0]  pin_split_count;
  logic [2:0]  pin_fused_count;
  logic        capture;
  logic [31:0] instr [8];
  logic [7:0]  instr_valid;
  logic [31:0] next_instr [8];
  logic [7:0]  next_valid;

  idu_top_predecode u_predecode (
    .fetch_instr      (fetch_instr),
    .fetch_slot_valid (fetch_slot_valid),
    .crack_mode       (crack_mode),
    .fuse_en          (fuse_en),
    .slot_count       (pin_count),
    .valid_count      (pin_valid_count),
    .split_count      (pin_split_count),
    .fused_count      (pin_fused_count)
  );

  // The tile input registers are the bundle input register. Each slot
  // valid bit passes one gate on its way there, so a refused or absent
  // bundle is taken as a bubble.
  assign capture     = fetch_valid & fetch_ready;
  assign instr_valid = fetch_slot_valid & {8{capture}};
  assign next_valid  = {1'b0, instr_valid[7:1]};

  for (genvar n = 0; n < 8; n++) begin : g_broadcast
    assign instr[n] = fetch_instr[32*n +: 32];
    if (n < 7) begin : g_next
      assign next_instr[n] = fetch_instr[32*(n+1) +: 32];
    end else begin : g_last
      assign next_instr[n] = 32'h0;
    end
  end

  // ==========================================================================
  // Decode tiles
  // ==========================================================================

  // scan chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] tile_scan_out;
  logic [31:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;

  logic [7:0]   pair_cand;
  logic [1:0]   uop_count [8];
  logic [7:0]   crack;
  logic [7:0]   fuse_first;
  logic [7:0]   fuse_second;
  logic [1:0]   take_pop [8];
  logic         take_load;
  logic [111:0] cand0_uop0 [8];
  logic [111:0] cand0_uop1 [8];
  logic [4:0]   cand0_base [8];
  logic [11:0]  cand0_increment [8];
  logic [111:0] cand0_uop2 [8];
  logic [111:0] cand1_uop0 [8];
  logic [111:0] cand1_uop1 [8];
  logic [4:0]   cand1_base [8];
  logic [11:0]  cand1_increment [8];
  logic [111:0] cand1_uop2 [8];

  idu_tile u_tile0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd0),
    .instr       (instr[0]),
    .instr_valid (instr_valid[0]),
    .next_instr  (next_instr[0]),
    .next_valid  (next_valid[0]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[0]),
    .uop_count   (uop_count[0]),
    .crack       (crack[0]),
    .fuse_first  (fuse_first[0]),
    .fuse_second (fuse_second[0]),
    .take_pop    (take_pop[0]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[0]),
    .cand0_uop1  (cand0_uop1[0]),
    .cand0_base  (cand0_base[0]),
    .cand0_increment (cand0_increment[0]),
    .cand1_uop0  (cand1_uop0[0]),
    .cand1_uop1  (cand1_uop1[0]),
    .cand1_base  (cand1_base[0]),
    .cand1_increment (cand1_increment[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[3:0])
  );

  idu_tile u_tile1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd1),
    .instr       (instr[1]),
    .instr_valid (instr_valid[1]),
    .next_instr  (next_instr[1]),
    .next_valid  (next_valid[1]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[1]),
    .uop_count   (uop_count[1]),
    .crack       (crack[1]),
    .fuse_first  (fuse_first[1]),
    .fuse_second (fuse_second[1]),
    .take_pop    (take_pop[1]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[1]),
    .cand0_uop1  (cand0_uop1[1]),
    .cand0_base  (cand0_base[1]),
    .cand0_increment (cand0_increment[1]),
    .cand1_uop0  (cand1_uop0[1]),
    .cand1_uop1  (cand1_uop1[1]),
    .cand1_base  (cand1_base[1]),
    .cand1_increment (cand1_increment[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[7:4])
  );

  idu_tile u_tile2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd2),
    .instr       (instr[2]),
    .instr_valid (instr_valid[2]),
    .next_instr  (next_instr[2]),
    .next_valid  (next_valid[2]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[2]),
    .uop_count   (uop_count[2]),
    .crack       (crack[2]),
    .fuse_first  (fuse_first[2]),
    .fuse_second (fuse_second[2]),
    .take_pop    (take_pop[2]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[2]),
    .cand0_uop1  (cand0_uop1[2]),
    .cand0_base  (cand0_base[2]),
    .cand0_increment (cand0_increment[2]),
    .cand1_uop0  (cand1_uop0[2]),
    .cand1_uop1  (cand1_uop1[2]),
    .cand1_base  (cand1_base[2]),
    .cand1_increment (cand1_increment[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[11:8])
  );

  idu_tile u_tile3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd3),
    .instr       (instr[3]),
    .instr_valid (instr_valid[3]),
    .next_instr  (next_instr[3]),
    .next_valid  (next_valid[3]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[3]),
    .uop_count   (uop_count[3]),
    .crack       (crack[3]),
    .fuse_first  (fuse_first[3]),
    .fuse_second (fuse_second[3]),
    .take_pop    (take_pop[3]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[3]),
    .cand0_uop1  (cand0_uop1[3]),
    .cand0_base  (cand0_base[3]),
    .cand0_increment (cand0_increment[3]),
    .cand1_uop0  (cand1_uop0[3]),
    .cand1_uop1  (cand1_uop1[3]),
    .cand1_base  (cand1_base[3]),
    .cand1_increment (cand1_increment[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[15:12])
  );

  idu_tile u_tile4 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd4),
    .instr       (instr[4]),
    .instr_valid (instr_valid[4]),
    .next_instr  (next_instr[4]),
    .next_valid  (next_valid[4]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[4]),
    .uop_count   (uop_count[4]),
    .crack       (crack[4]),
    .fuse_first  (fuse_first[4]),
    .fuse_second (fuse_second[4]),
    .take_pop    (take_pop[4]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[4]),
    .cand0_uop1  (cand0_uop1[4]),
    .cand0_base  (cand0_base[4]),
    .cand0_increment (cand0_increment[4]),
    .cand1_uop0  (cand1_uop0[4]),
    .cand1_uop1  (cand1_uop1[4]),
    .cand1_base  (cand1_base[4]),
    .cand1_increment (cand1_increment[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[19:16])
  );

  idu_tile u_tile5 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd5),
    .instr       (instr[5]),
    .instr_valid (instr_valid[5]),
    .next_instr  (next_instr[5]),
    .next_valid  (next_valid[5]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[5]),
    .uop_count   (uop_count[5]),
    .crack       (crack[5]),
    .fuse_first  (fuse_first[5]),
    .fuse_second (fuse_second[5]),
    .take_pop    (take_pop[5]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[5]),
    .cand0_uop1  (cand0_uop1[5]),
    .cand0_base  (cand0_base[5]),
    .cand0_increment (cand0_increment[5]),
    .cand1_uop0  (cand1_uop0[5]),
    .cand1_uop1  (cand1_uop1[5]),
    .cand1_base  (cand1_base[5]),
    .cand1_increment (cand1_increment[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[23:20])
  );

  idu_tile u_tile6 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd6),
    .instr       (instr[6]),
    .instr_valid (instr_valid[6]),
    .next_instr  (next_instr[6]),
    .next_valid  (next_valid[6]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[6]),
    .uop_count   (uop_count[6]),
    .crack       (crack[6]),
    .fuse_first  (fuse_first[6]),
    .fuse_second (fuse_second[6]),
    .take_pop    (take_pop[6]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[6]),
    .cand0_uop1  (cand0_uop1[6]),
    .cand0_base  (cand0_base[6]),
    .cand0_increment (cand0_increment[6]),
    .cand1_uop0  (cand1_uop0[6]),
    .cand1_uop1  (cand1_uop1[6]),
    .cand1_base  (cand1_base[6]),
    .cand1_increment (cand1_increment[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[27:24])
  );

  idu_tile u_tile7 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .slot_index  (3'd7),
    .instr       (instr[7]),
    .instr_valid (instr_valid[7]),
    .next_instr  (next_instr[7]),
    .next_valid  (next_valid[7]),
    .bundle_pc   (fetch_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand[7]),
    .uop_count   (uop_count[7]),
    .crack       (crack[7]),
    .fuse_first  (fuse_first[7]),
    .fuse_second (fuse_second[7]),
    .take_pop    (take_pop[7]),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop0[7]),
    .cand0_uop1  (cand0_uop1[7]),
    .cand0_base  (cand0_base[7]),
    .cand0_increment (cand0_increment[7]),
    .cand1_uop0  (cand1_uop0[7]),
    .cand1_uop1  (cand1_uop1[7]),
    .cand1_base  (cand1_base[7]),
    .cand1_increment (cand1_increment[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'h0),
    .scan_out    (tile_scan_out[31:28])
  );

  // Base updates of writeback pairs. The tile sends only the base and the
  // increment, since every other bit of the micro-op is fixed, so these are
  // wires and constants at the inputs of the select network.
  for (genvar n = 0; n < 8; n++) begin : g_update
    idu_dec_update u_update0 (
      .base      (cand0_base[n]),
      .increment (cand0_increment[n]),
      .index     (2'd2),
      .count     (2'd3),
      .uop       (cand0_uop2[n])
    );

    idu_dec_update u_update1 (
      .base      (cand1_base[n]),
      .increment (cand1_increment[n]),
      .index     (2'd2),
      .count     (2'd3),
      .uop       (cand1_uop2[n])
    );
  end

  // ==========================================================================
  // Fusion resolver and R register
  // ==========================================================================

  logic [1:0] r_count [8];
  logic [4:0] r_start [8];
  logic [4:0] r_total;
  logic [7:0] r_crack;
  logic [4:0] r_charge;

  idu_top_resolver u_resolver (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .pair_cand   (pair_cand),
    .uop_count   (uop_count),
    .crack       (crack),
    .fuse_first  (fuse_first),
    .fuse_second (fuse_second),
    .r_count     (r_count),
    .r_start     (r_start),
    .r_total     (r_total),
    .r_crack     (r_crack),
    .r_charge    (r_charge)
  );

  // ==========================================================================
  // Window and compaction
  // ==========================================================================

  logic         write_row;
  logic [2:0]   select_code [8][8];
  logic [7:0]   take_valid;
  logic [5:0]   take_release;
  logic [111:0] slot_uop [8];

  idu_top_window u_window (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .take_load    (take_load),
    .write_row    (write_row),
    .write_count  (r_count),
    .write_start  (r_start),
    .write_total  (r_total),
    .write_charge (r_charge),
    .select_code  (select_code),
    .take_pop     (take_pop),
    .take_valid   (take_valid),
    .take_release (take_release)
  );

  idu_top_compaction u_compaction (
    .select_code (select_code),
    .cand0_uop0  (cand0_uop0),
    .cand0_uop1  (cand0_uop1),
    .cand0_uop2  (cand0_uop2),
    .cand1_uop0  (cand1_uop0),
    .cand1_uop1  (cand1_uop1),
    .cand1_uop2  (cand1_uop2),
    .slot_uop    (slot_uop)
  );

  // ==========================================================================
  // Single-cycle loop: rename_ready is the last input
  // ==========================================================================

  assign take_load = ~rename_valid | rename_ready;

  logic fetch_ready_flop;

  idu_top_flow u_flow (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .config_loaded     (config_loaded),
    .config_update     (config_update),
    .fetch_valid       (fetch_valid),
    .pin_count         (pin_count),
    .pin_valid_count   (pin_valid_count),
    .pin_split_count   (pin_split_count),
    .pin_fused_count   (pin_fused_count),
    .fetch_ready       (fetch_ready_flop),
    .r_total           (r_total),
    .r_charge          (r_charge),
    .fuse_first        (fuse_first),
    .r_crack           (r_crack),
    .take_load         (take_load),
    .take_release      (take_release),
    .write_row         (write_row),
    .fused_increment   (fused_increment),
    .cracked_increment (cracked_increment)
  );

  // The synchronizer asserts core reset at once, while the flop only clears
  // at the next edge. The gate keeps the port from accepting a bundle at the
  // first edge of a core reset.
  assign fetch_ready = fetch_ready_flop & core_reset_n;

  idu_top_rename u_rename (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .take_load         (take_load),
    .slot_valid        (take_valid),
    .slot_uop          (slot_uop),
    .rename_valid      (rename_valid),
    .rename_slot_valid (rename_slot_valid),
    .rename_uop        (rename_uop)
  );

  assign scan_out = 32'h0;

endmodule
