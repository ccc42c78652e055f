// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench for every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 4 * LONGEST;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic              pattern [CHAINS][CYCLES];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                failed;

  always #5 clk = ~clk;

  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own phase, so that two chains swapped at the ports
  // are seen as well as a wrong length.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < LONGEST) begin
          pattern[chain][cycle] = 1'((cycle + chain) % 2);
        end else if (cycle < 2 * LONGEST) begin
          pattern[chain][cycle] = (cycle == LONGEST + chain % LONGEST);
        end else if (cycle < 3 * LONGEST) begin
          pattern[chain][cycle] = (cycle != 2 * LONGEST + chain % LONGEST);
        end else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge. After rising
  // edge k the last stage of a chain of length L holds bit k - L + 1.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - LENGTH[chain] + 1;
        if (source >= 0) begin
          expected = pattern[chain][source] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("SCAN MISMATCH chain %0d cycle %0d: got %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        if (cycle + 1 < CYCLES) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d inverted %0d compared %0d mismatches %0d", chain, LENGTH[chain],
               INVERTED[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
