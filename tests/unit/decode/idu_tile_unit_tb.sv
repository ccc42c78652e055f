// ============================================================================
// idu_tile_unit_tb.sv
// Decode tile against the reference model, one slot
// ============================================================================

module idu_tile_unit_tb;

  import idu_model_pkg::*;

  // ==========================================================================
  // Clock, tile and queue drain
  // ==========================================================================

  logic clk;

  initial clk = 1'b0;
  always #588 clk = ~clk;

  logic         rst_n;
  logic [2:0]   slot_index;
  logic         row_valid;
  logic [31:0]  instr;
  logic         instr_valid;
  logic [31:0]  next_instr;
  logic         next_valid;
  logic [47:0]  bundle_pc;
  logic [3:0]   fuse_en;
  logic [1:0]   crack_mode;
  logic         decode_hold;
  logic         pair_cand;
  logic [1:0]   uop_count;
  logic         crack;
  logic         fuse_first;
  logic         fuse_second;
  logic [3:0]   row_tag;
  logic [1:0]   take_count;
  logic         take_load;
  logic         cand0_valid;
  logic [3:0]   cand0_tag;
  logic         cand0_last;
  logic [111:0] cand0_uop;
  logic         cand1_valid;
  logic [3:0]   cand1_tag;
  logic         cand1_last;
  logic [111:0] cand1_uop;
  logic [3:0]   scan_out;

  idu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_index  (slot_index),
    .row_valid   (row_valid),
    .instr       (instr),
    .instr_valid (instr_valid),
    .next_instr  (next_instr),
    .next_valid  (next_valid),
    .bundle_pc   (bundle_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .decode_hold (decode_hold),
    .pair_cand   (pair_cand),
    .uop_count   (uop_count),
    .crack       (crack),
    .fuse_first  (fuse_first),
    .fuse_second (fuse_second),
    .row_tag     (row_tag),
    .take_count  (take_count),
    .take_load   (take_load),
    .cand0_valid (cand0_valid),
    .cand0_tag   (cand0_tag),
    .cand0_last  (cand0_last),
    .cand0_uop   (cand0_uop),
    .cand1_valid (cand1_valid),
    .cand1_tag   (cand1_tag),
    .cand1_last  (cand1_last),
    .cand1_uop   (cand1_uop),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  // take every candidate as it appears, oldest first
  logic [111:0] taken [$];

  assign take_load  = 1'b1;
  assign take_count = {1'b0, cand0_valid} + {1'b0, cand1_valid};

  always @(posedge clk) begin
    if (cand0_valid) taken.push_back(cand0_uop);
    if (cand1_valid) taken.push_back(cand1_uop);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // random word steered into one of the encoding spaces
  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    case ($urandom % 8)
      0:       word[28:26] = 3'b100;
      1:       word[28:26] = 3'b101;
      2:       word[27:25] = 3'b101;
      3, 4:    {word[27], word[25]} = 2'b10;
      5:       {word[29:27], word[25]} = 4'b1010;
      6:       {word[29:27], word[25]} = 4'b1110;
      default: word[27:25] = 3'b111;
    endcase
    return word;
  endfunction

  // compare pairs, address pairs and writeback pairs more often than chance
  task automatic pick_pair(output logic [31:0] first, output logic [31:0] second);
    logic [4:0] target;
    first  = random_word();
    second = random_word();
    target = 5'($urandom_range(0, 30));
    case ($urandom % 6)
      0: begin
        first  = {1'b1, 1'($urandom), 7'b1100010, 1'b0, 12'($urandom), 5'($urandom), 5'b11111};
        second = {8'b01010100, 19'($urandom), 1'b0, 4'($urandom)};
      end
      1: begin
        first  = {1'b1, 2'($urandom), 5'b10000, 19'($urandom), target};
        second = ($urandom % 2) ? {10'b1001000100, 12'($urandom), target, target}
                                : {10'b1111100101, 12'($urandom), target, target};
      end
      2: begin
        first[31:22] = {2'b10, 3'b101, 1'b0, 2'($urandom_range(1, 3)) | 2'b01, 1'b1};
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checked;
  int failures;
  int fused;
  int cracked;

  task automatic report_failure(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %s", text);
  endtask

  initial begin
    idu_model    model;
    idu_row      expected;
    idu_bundle_t bundle;
    idu_cfg_t    config_value;
    int          seed;
    int          rows;
    int          expected_count;
    bit          expected_cand;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rows=%d", rows)) rows = 5000;
    void'($urandom(seed));

    model       = new();
    checked     = 0;
    failures    = 0;
    fused       = 0;
    cracked     = 0;
    rst_n       = 1'b0;
    row_valid   = 1'b0;
    instr_valid = 1'b1;
    next_valid  = 1'b0;
    decode_hold = 1'b0;
    fuse_first  = 1'b0;
    fuse_second = 1'b0;
    row_tag     = 4'h0;
    slot_index  = 3'd0;
    instr       = 32'h0;
    next_instr  = 32'h0;
    bundle_pc   = 48'h0;
    fuse_en     = 4'h0;
    crack_mode  = 2'd0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int row = 0; row < rows; row++) begin

      // one slot and its neighbour, the rest of the bundle invalid
      pick_pair(instr, next_instr);
      slot_index = 3'($urandom_range(0, 6));
      bundle_pc  = {16'($urandom), $urandom} & 48'hFFFF_FFFF_FFFC;
      fuse_en    = 4'($urandom) | 4'($urandom);
      crack_mode = 2'($urandom);
      next_valid = ($urandom % 8) != 0;
      row_tag    = 4'(row);

      for (int slot = 0; slot < 8; slot++) bundle.instr[slot] = 32'hD503201F;
      bundle.instr[slot_index]     = instr;
      bundle.instr[slot_index + 1] = next_instr;
      bundle.pc                    = bundle_pc;
      bundle.slot_valid            = 8'h00;
      bundle.slot_valid[slot_index]     = 1'b1;
      bundle.slot_valid[slot_index + 1] = next_valid;
      config_value.fuse_en    = fuse_en;
      config_value.crack_mode = crack_mode;
      expected = model.expand(bundle, config_value);

      expected_count = 0;
      foreach (expected.uops[k]) if (expected.uops[k].slot == slot_index) expected_count++;
      expected_cand = (expected.fused > 0) && (expected.uops[0].slot == slot_index);

      // F1, then D1 results
      taken.delete();
      row_valid = 1'b1;
      @(negedge clk);
      row_valid = 1'b0;
      @(negedge clk);
      if (pair_cand !== expected_cand) report_failure($sformatf("pair_cand %08h %08h", instr, next_instr));
      if (uop_count !== 2'(model.uop_count(model.decode(instr, 48'h0), crack_mode)))
        report_failure($sformatf("uop_count %08h mode %0d", instr, crack_mode));

      // the resolver's decision for D3, then drain
      @(negedge clk);
      fuse_first = expected_cand;
      @(negedge clk);
      fuse_first = 1'b0;
      repeat (4) @(negedge clk);

      if (taken.size() != expected_count)
        report_failure($sformatf("%08h mode %0d: %0d micro-ops, expected %0d", instr, crack_mode, taken.size(), expected_count));
      begin
        int position;
        position = 0;
        foreach (expected.uops[k]) begin
          if (expected.uops[k].slot == slot_index && position < taken.size()) begin
            if (((taken[position] ^ expected.uops[k].uop) & expected.uops[k].care) != 112'h0)
              report_failure($sformatf("%08h next %08h mode %0d index %0d: %028h, expected %028h",
                                       instr, next_instr, crack_mode, position, taken[position], expected.uops[k].uop));
            position++;
          end
        end
      end

      checked++;
      if (expected_cand) fused++;
      if (expected_count > 1) cracked++;
    end

    $display("rows %0d, fused %0d, cracked %0d, failures %0d", checked, fused, cracked, failures);
    if (failures != 0 || checked == 0) $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

endmodule
