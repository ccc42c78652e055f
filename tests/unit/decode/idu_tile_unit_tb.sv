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
  logic [31:0]  instr;
  logic         instr_valid;
  logic [31:0]  next_instr;
  logic         next_valid;
  logic [47:0]  bundle_pc;
  logic [3:0]   fuse_en;
  logic [1:0]   crack_mode;
  logic         pair_cand;
  logic [1:0]   uop_count;
  logic         crack;
  logic         fuse_first;
  logic         fuse_second;
  logic [1:0]   take_pop;
  logic         take_load;
  logic [111:0] cand0_uop [3];
  logic [111:0] cand1_uop [3];
  logic [4:0]   cand0_base;
  logic [11:0]  cand0_increment;
  logic [4:0]   cand1_base;
  logic [11:0]  cand1_increment;
  logic [3:0]   scan_out;

  idu_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_index  (slot_index),
    .instr       (instr),
    .instr_valid (instr_valid),
    .next_instr  (next_instr),
    .next_valid  (next_valid),
    .bundle_pc   (bundle_pc),
    .fuse_en     (fuse_en),
    .crack_mode  (crack_mode),
    .pair_cand   (pair_cand),
    .uop_count   (uop_count),
    .crack       (crack),
    .fuse_first  (fuse_first),
    .fuse_second (fuse_second),
    .take_pop    (take_pop),
    .take_load   (take_load),
    .cand0_uop0  (cand0_uop[0]),
    .cand0_uop1  (cand0_uop[1]),
    .cand0_base  (cand0_base),
    .cand0_increment (cand0_increment),
    .cand1_uop0  (cand1_uop[0]),
    .cand1_uop1  (cand1_uop[1]),
    .cand1_base  (cand1_base),
    .cand1_increment (cand1_increment),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  // base updates, formed as the top forms them
  idu_dec_update u_update0 (
    .base      (cand0_base),
    .increment (cand0_increment),
    .index     (2'd2),
    .count     (2'd3),
    .uop       (cand0_uop[2])
  );

  idu_dec_update u_update1 (
    .base      (cand1_base),
    .increment (cand1_increment),
    .index     (2'd2),
    .count     (2'd3),
    .uop       (cand1_uop[2])
  );

  // Each row writes at most one entry, read from the head once D3 has
  // passed and then popped. The entry's count field says how many of its
  // three micro-ops are live.
  logic [111:0] taken [$];

  assign take_load = 1'b1;

  task automatic take_entry(input bit present);
    taken.delete();
    if (!present) return;
    for (int k = 0; k < int'(cand0_uop[0][1:0]) && k < 3; k++) taken.push_back(cand0_uop[k]);
    take_pop = 2'd1;
    @(negedge clk);
    take_pop = 2'd0;
  endtask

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
  // Directed words
  // ==========================================================================

  // FP conditional compare (FCCMP, FCCMPE): nzcv in bits 3:0, no destination
  function automatic logic [31:0] fp_ccmp_word();
    return {3'b000, 5'b11110, 2'($urandom_range(0, 1)), 1'b1, 5'($urandom), 4'($urandom), 2'b01,
            5'($urandom), 1'($urandom), 4'($urandom)};
  endfunction

  // FP compare (FCMP, FCMPE), with a register or with zero
  function automatic logic [31:0] fp_compare_word(input bit with_zero);
    return {3'b000, 5'b11110, 2'($urandom_range(0, 1)), 1'b1, with_zero ? 5'b00000 : 5'($urandom),
            2'b00, 4'b1000, 5'($urandom), 1'($urandom), with_zero, 3'b000};
  endfunction

  // Advanced SIMD copy, vector or scalar form, with a chosen op and imm4
  function automatic logic [31:0] copy_word(input bit scalar, input bit op, input logic [3:0] imm4);
    logic [4:0] imm5;
    imm5 = 5'(1 << $urandom_range(0, 3));
    if (scalar) return {2'b01, op, 8'b11110000, imm5, 1'b0, imm4, 1'b1, 5'($urandom), 5'($urandom)};
    return {1'b0, 1'($urandom), op, 8'b01110000, imm5, 1'b0, imm4, 1'b1, 5'($urandom), 5'($urandom)};
  endfunction

  // 64-bit logical immediate (AND, ORR or EOR) with N set and a chosen imms
  function automatic logic [31:0] bitmask_word(input int imms);
    return {1'b1, 2'($urandom_range(0, 2)), 6'b100100, 1'b1, 6'($urandom), 6'(imms), 5'($urandom),
            5'($urandom)};
  endfunction

  logic [31:0] directed [$];
  logic [3:0]  copy_imm4 [5] = '{4'b0000, 4'b0001, 4'b0011, 4'b0101, 4'b0111};

  // Every open point of the register fields in both forms, and every imms with bit 1
  // set in a 64-bit element, which reaches each run_end compare that bit 1 can change.
  task automatic build_directed();
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      directed.push_back(fp_ccmp_word());
      directed.push_back(fp_compare_word(1'b0));
      directed.push_back(fp_compare_word(1'b1));
      foreach (copy_imm4[k]) begin
        directed.push_back(copy_word(1'b0, 1'b0, copy_imm4[k]));
        directed.push_back(copy_word(1'b1, 1'b0, copy_imm4[k]));
        directed.push_back(copy_word(1'b1, 1'b1, copy_imm4[k]));
      end
    end
    for (int imms = 2; imms < 63; imms += 4) begin
      directed.push_back(bitmask_word(imms));
      directed.push_back(bitmask_word(imms + 1));
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  idu_model model;
  int       checked;
  int       failures;
  int       fused;
  int       cracked;

  task automatic report_failure(input string text);
    failures++;
    if (failures <= 20) $display("FAIL %s", text);
  endtask

  // one slot and its neighbour through the tile, the rest of the bundle invalid
  task automatic check_row(input logic [31:0] first, input logic [31:0] second, input int slot,
                           input bit second_valid);
    idu_row      expected;
    idu_bundle_t bundle;
    idu_cfg_t    config_value;
    int          expected_count;
    bit          expected_cand;

    instr      = first;
    next_instr = second;
    slot_index = 3'(slot);
    bundle_pc  = {16'($urandom), $urandom} & 48'hFFFF_FFFF_FFFC;
    fuse_en    = 4'($urandom) | 4'($urandom);
    crack_mode = 2'($urandom);

    for (int index = 0; index < 8; index++) bundle.instr[index] = 32'hD503201F;
    bundle.instr[slot_index]     = instr;
    bundle.instr[slot_index + 1] = next_instr;
    bundle.pc                    = bundle_pc;
    bundle.slot_valid            = 8'h00;
    bundle.slot_valid[slot_index]     = 1'b1;
    bundle.slot_valid[slot_index + 1] = second_valid;
    config_value.fuse_en    = fuse_en;
    config_value.crack_mode = crack_mode;
    expected = model.expand(bundle, config_value);

    expected_count = 0;
    foreach (expected.uops[k]) if (expected.uops[k].slot == slot_index) expected_count++;
    expected_cand = (expected.fused > 0) && (expected.uops[0].slot == slot_index);

    // valid bits for one cycle, as the top gates them with the transfer, then D1 results
    instr_valid = 1'b1;
    next_valid  = second_valid;
    @(negedge clk);
    instr_valid = 1'b0;
    next_valid  = 1'b0;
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
    take_entry(expected_count > 0);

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
  endtask

  initial begin
    logic [31:0] first;
    logic [31:0] second;
    int          seed;
    int          rows;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rows=%d", rows)) rows = 5000;
    void'($urandom(seed));

    model       = new();
    checked     = 0;
    failures    = 0;
    fused       = 0;
    cracked     = 0;
    rst_n       = 1'b0;
    instr_valid = 1'b0;
    next_valid  = 1'b0;
    fuse_first  = 1'b0;
    fuse_second = 1'b0;
    take_pop    = 2'd0;
    slot_index  = 3'd0;
    instr       = 32'h0;
    next_instr  = 32'h0;
    bundle_pc   = 48'h0;
    fuse_en     = 4'h0;
    crack_mode  = 2'd0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // directed words in slot 0, followed by a NOP
    build_directed();
    foreach (directed[k]) check_row(directed[k], 32'hD503201F, 0, 1'b1);
    $display("directed %0d, failures %0d", directed.size(), failures);

    // random pairs
    for (int row = 0; row < rows; row++) begin
      pick_pair(first, second);
      check_row(first, second, $urandom_range(0, 6), ($urandom % 8) != 0);
    end

    $display("rows %0d, fused %0d, cracked %0d, failures %0d", checked, fused, cracked, failures);
    if (failures != 0 || checked == 0) $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

endmodule
