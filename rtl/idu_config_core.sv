// ============================================================================
// idu_config_core.sv
// Core-domain configuration copies and counters
// ============================================================================

module idu_config_core (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  // core status to the APB side
  output logic        core_running,

  // configuration transfer
  input  logic        config_request,
  input  logic [3:0]  config_fuse_en,
  input  logic [1:0]  config_crack_mode,
  output logic        config_acknowledge,

  // counter transfer
  input  logic        count_request,
  input  logic        count_clear,
  input  logic        count_select,
  output logic        count_acknowledge,
  output logic [31:0] count_snapshot,

  // configuration copies
  output logic [3:0]  fuse_en,
  output logic [1:0]  crack_mode,
  output logic        config_loaded,
  output logic        config_update,

  // counter increments
  input  logic [2:0]  fused_increment,
  input  logic [3:0]  cracked_increment
);

  localparam logic [3:0] FUSE_EN_RESET    = 4'hF;
  localparam logic [1:0] CRACK_MODE_RESET = 2'h3;

  // ==========================================================================
  // Core status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic config_request_sync;
  logic count_request_sync;

  idu_sync #(.RESET_VALUE(1'b0)) u_config_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (config_request),
    .q       (config_request_sync)
  );

  idu_sync #(.RESET_VALUE(1'b0)) u_count_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (count_request),
    .q       (count_request_sync)
  );

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  logic config_capture;

  assign config_capture = config_request_sync & !config_acknowledge;
  assign config_update  = config_capture;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fuse_en            <= FUSE_EN_RESET;
      crack_mode         <= CRACK_MODE_RESET;
      config_loaded      <= 1'b0;
      config_acknowledge <= 1'b0;
    end else if (config_capture) begin
      fuse_en            <= config_fuse_en;
      crack_mode         <= config_crack_mode;
      config_loaded      <= 1'b1;
      config_acknowledge <= 1'b1;
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Counter command
  // ==========================================================================

  logic count_start;
  logic command_valid;
  logic command_clear;
  logic command_select;

  assign count_start = count_request_sync & !count_acknowledge & !command_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_valid     <= 1'b0;
      count_acknowledge <= 1'b0;
    end else begin
      command_valid <= count_start;
      if (command_valid) begin
        count_acknowledge <= 1'b1;
      end else if (!count_request_sync) begin
        count_acknowledge <= 1'b0;
      end
    end
  end

  // held command, captured one cycle before it acts
  always_ff @(posedge clk) begin
    if (count_start) begin
      command_clear  <= count_clear;
      command_select <= count_select;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] fused_pairs;
  logic [31:0] cracked;

  idu_config_counter #(.INCREMENT_WIDTH(3)) u_fused_pairs (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .clear     (command_valid & command_clear & !command_select),
    .increment (fused_increment),
    .count     (fused_pairs)
  );

  idu_config_counter #(.INCREMENT_WIDTH(4)) u_cracked (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .clear     (command_valid & command_clear & command_select),
    .increment (cracked_increment),
    .count     (cracked)
  );

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic snapshot_clk;

  idu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (command_valid & !command_clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // No reset, so a read acknowledged before a core reset still returns the
  // value that it captured.
  always_ff @(posedge snapshot_clk) begin
    count_snapshot <= command_select ? cracked : fused_pairs;
  end

endmodule
