// ============================================================================
// idu_config.sv
// APB configuration block and clock crossing
// ============================================================================

module idu_config (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        scan_en,
  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // core-domain configuration copies
  output logic [3:0]  fuse_en,
  output logic [1:0]  crack_mode,
  output logic        config_loaded,     // set by the reload acknowledge after core reset
  output logic        config_update,     // core copies load at the next edge
  // counter increments, core domain, for rows written into the queues this cycle
  input  logic [2:0]  fused_increment,   // fused pairs, 0 to 4
  input  logic [3:0]  cracked_increment  // cracked instructions, 0 to 8
);

  logic        core_running;
  logic        config_request;
  logic [3:0]  config_fuse_en;
  logic [1:0]  config_crack_mode;
  logic        config_acknowledge;
  logic        count_request;
  logic        count_clear;
  logic        count_select;
  logic        count_acknowledge;
  logic [31:0] count_snapshot;
  logic        apb_pready_flop;

  // APB side
  idu_apb_slave u_apb (
    .apb_clk            (apb_clk),
    .apb_reset_n        (apb_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready_flop),
    .apb_pslverr        (apb_pslverr),
    .core_running       (core_running),
    .config_request     (config_request),
    .config_fuse_en     (config_fuse_en),
    .config_crack_mode  (config_crack_mode),
    .config_acknowledge (config_acknowledge),
    .count_request      (count_request),
    .count_clear        (count_clear),
    .count_select       (count_select),
    .count_acknowledge  (count_acknowledge),
    .count_snapshot     (count_snapshot)
  );

  // The synchronizer asserts APB reset at once, while the flop only clears at
  // the next edge. The gate keeps a transfer from ending at the first edge of
  // an APB reset.
  assign apb_pready = apb_pready_flop & apb_reset_n;

  // core side
  idu_config_core u_core (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .core_running       (core_running),
    .config_request     (config_request),
    .config_fuse_en     (config_fuse_en),
    .config_crack_mode  (config_crack_mode),
    .config_acknowledge (config_acknowledge),
    .count_request      (count_request),
    .count_clear        (count_clear),
    .count_select       (count_select),
    .count_acknowledge  (count_acknowledge),
    .count_snapshot     (count_snapshot),
    .fuse_en            (fuse_en),
    .crack_mode         (crack_mode),
    .config_loaded      (config_loaded),
    .config_update      (config_update),
    .fused_increment    (fused_increment),
    .cracked_increment  (cracked_increment)
  );

endmodule
