// ============================================================================
// idu_apb_slave.sv
// APB3 slave, registers and request side of the crossing
// ============================================================================

module idu_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset_n,

  // APB3 slave
  input  logic        apb_psel,
  // A transfer starts on psel alone, so one whose setup phase fell in reset
  // or in the first cycle after it is still answered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // no register field above bit 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core status, asynchronous
  input  logic        core_running,

  // configuration transfer
  output logic        config_request,
  output logic [3:0]  config_fuse_en,
  output logic [1:0]  config_crack_mode,
  input  logic        config_acknowledge,

  // counter transfer
  output logic        count_request,
  output logic        count_clear,
  output logic        count_select,
  input  logic        count_acknowledge,
  input  logic [31:0] count_snapshot
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] OFFSET_ID          = 12'h000;
  localparam logic [11:0] OFFSET_FUSE_EN     = 12'h004;
  localparam logic [11:0] OFFSET_CRACK_MODE  = 12'h008;
  localparam logic [11:0] OFFSET_STATUS      = 12'h00C;
  localparam logic [11:0] OFFSET_FUSED_PAIRS = 12'h010;
  localparam logic [11:0] OFFSET_CRACKED     = 12'h014;

  // "IDU" and revision 2
  localparam logic [31:0] ID_VALUE           = 32'h4944_5502;

  localparam logic [3:0]  FUSE_EN_RESET      = 4'hF;
  localparam logic [1:0]  CRACK_MODE_RESET   = 2'h3;

  typedef enum logic [1:0] {
    STATE_START,
    STATE_IDLE,
    STATE_COUNTER
  } state_t;

  state_t      state;
  logic [3:0]  fuse_en_register;
  logic [1:0]  crack_mode_register;
  logic        config_dirty;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_running_sync;
  logic config_acknowledge_sync;
  logic count_acknowledge_sync;

  idu_sync #(.RESET_VALUE(1'b0)) u_core_running_sync (
    .clk     (apb_clk),
    .reset_n (apb_reset_n),
    .d       (core_running),
    .q       (core_running_sync)
  );

  // Acknowledges reset high, so that no request is raised before the true
  // acknowledge has been seen low after an APB reset alone.
  idu_sync #(.RESET_VALUE(1'b1)) u_config_acknowledge_sync (
    .clk     (apb_clk),
    .reset_n (apb_reset_n),
    .d       (config_acknowledge),
    .q       (config_acknowledge_sync)
  );

  idu_sync #(.RESET_VALUE(1'b1)) u_count_acknowledge_sync (
    .clk     (apb_clk),
    .reset_n (apb_reset_n),
    .d       (count_acknowledge),
    .q       (count_acknowledge_sync)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic access_start;
  logic select_id;
  logic select_fuse_en;
  logic select_crack_mode;
  logic select_status;
  logic select_fused_pairs;
  logic select_cracked;
  logic select_counter;
  logic select_none;

  assign access_start       = (state == STATE_IDLE) & apb_psel & !apb_pready;
  assign select_id          = apb_paddr == OFFSET_ID;
  assign select_fuse_en     = apb_paddr == OFFSET_FUSE_EN;
  assign select_crack_mode  = apb_paddr == OFFSET_CRACK_MODE;
  assign select_status      = apb_paddr == OFFSET_STATUS;
  assign select_fused_pairs = apb_paddr == OFFSET_FUSED_PAIRS;
  assign select_cracked     = apb_paddr == OFFSET_CRACKED;
  assign select_counter     = select_fused_pairs | select_cracked;
  assign select_none        = !(select_id | select_fuse_en | select_crack_mode | select_status | select_counter);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic config_write;

  assign config_write = access_start & apb_pwrite & (select_fuse_en | select_crack_mode);

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      fuse_en_register    <= FUSE_EN_RESET;
      crack_mode_register <= CRACK_MODE_RESET;
    end else if (access_start & apb_pwrite) begin
      if (select_fuse_en) begin
        fuse_en_register <= apb_pwdata[3:0];
      end
      if (select_crack_mode) begin
        crack_mode_register <= apb_pwdata[1:0];
      end
    end
  end

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  logic config_launch;

  assign config_launch = config_dirty & core_running_sync & !config_request & !config_acknowledge_sync;

  // Dirty is set by a write, and on every cycle that the core is seen in
  // reset, so the copies are reloaded once the core runs again.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write | !core_running_sync) begin
        config_dirty <= 1'b1;
      end else if (config_launch) begin
        config_dirty <= 1'b0;
      end
      if (config_launch) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync | !core_running_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // held data
  always_ff @(posedge apb_clk) begin
    if (config_launch) begin
      config_fuse_en    <= fuse_en_register;
      config_crack_mode <= crack_mode_register;
    end
  end

  // ==========================================================================
  // Counter transfer
  // ==========================================================================

  logic counter_access;
  logic counter_done;
  logic counter_refused;
  logic count_launch;

  assign counter_access  = access_start & select_counter;
  assign counter_done    = (state == STATE_COUNTER) & count_request & count_acknowledge_sync;
  assign counter_refused = !core_running_sync & (counter_access | ((state == STATE_COUNTER) & !counter_done));
  assign count_launch    = (counter_access | ((state == STATE_COUNTER) & !count_request)) & core_running_sync & !count_acknowledge_sync;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= STATE_START;
    end else begin
      case (state)
        STATE_START: begin
          state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (counter_access & core_running_sync) begin
            state <= STATE_COUNTER;
          end
        end
        default: begin
          if (counter_done | counter_refused) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      count_request <= 1'b0;
    end else if (count_launch) begin
      count_request <= 1'b1;
    end else if (counter_done | !core_running_sync) begin
      count_request <= 1'b0;
    end
  end

  // held data
  always_ff @(posedge apb_clk) begin
    if (count_launch) begin
      count_clear  <= apb_pwrite;
      count_select <= select_cracked;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic        register_done;
  logic        config_pending;
  logic [31:0] register_value;
  logic [31:0] read_data;

  assign register_done  = access_start & !select_counter;
  assign config_pending = config_request | (config_dirty & core_running_sync);

  always_comb begin
    register_value = '0;
    if (select_id) begin
      register_value = ID_VALUE;
    end
    if (select_fuse_en) begin
      register_value[3:0] = fuse_en_register;
    end
    if (select_crack_mode) begin
      register_value[1:0] = crack_mode_register;
    end
    if (select_status) begin
      register_value[1:0] = {config_pending, !core_running_sync};
    end
  end

  always_comb begin
    read_data = '0;
    if (counter_done & !count_clear) begin
      read_data = count_snapshot;
    end else if (register_done & !apb_pwrite) begin
      read_data = register_value;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= register_done | counter_done | counter_refused;
      apb_pslverr <= (register_done & select_none) | counter_refused;
      apb_prdata  <= read_data;
    end
  end

endmodule
