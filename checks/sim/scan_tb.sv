// ----------------------------------------------------------------------------
// scan_tb.sv : scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  `include "scan_lengths.svh"

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int      EXTRA_BITS   = 64;

  // scan_in stays unknown until the shift starts, so each scan_out turns
  // known exactly when the first pattern bit has passed the whole chain
  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in  = 'x;
  logic [CHAINS-1:0] scan_out;

  sim_harness #(.CHAINS (CHAINS)) harness (
    .clk_core  (clk_core),
    .pclk      (1'b0),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Every chain gets its own sequence, so that swapped or shortened chains
  // show. It opens with an alternating stretch and a walking one, and goes on
  // from a 16-bit LFSR seeded by the chain number.
  bit pattern [CHAINS][];

  function automatic void make_patterns(int bits);
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[bits];
      state = 16'hACE1 ^ 16'(chain * 16'h1D35);
      for (int position = 0; position < bits; position++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        if (position < 16) begin
          pattern[chain][position] = position[0];
        end else if (position < 32) begin
          pattern[chain][position] = (position - 16) == (chain % 16);
        end else begin
          pattern[chain][position] = state[0];
        end
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int longest;
  int shifted;
  int cycles;
  int arrival [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic expected;
  int failures = 0;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      arrival[chain]    = -1;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end
    shifted = longest + EXTRA_BITS;
    cycles  = shifted + longest + 1;
    make_patterns(shifted);

    // scan_out is sampled and scan_in driven at each falling edge. The value
    // seen before rising edge n left scan_in before rising edge n - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && !$isunknown(scan_out[chain])) begin
          arrival[chain] = cycle;
        end
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + shifted) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]];
          if ($isunknown(scan_out[chain])) begin
            if (unknowns[chain] == 0) begin
              $display("scan_out[%0d]: bit %0d is unknown, expected %b", chain, cycle - CHAIN_LENGTH[chain],
                       expected);
            end
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("scan_out[%0d]: bit %0d is %b, expected %b", chain, cycle - CHAIN_LENGTH[chain],
                       scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < shifted ? pattern[chain][cycle] : 1'b0;
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    $display("%12s %8s %8s %8s %10s %9s", "chain", "traced", "arrival", "bits", "mismatches", "unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%12s %8d %8d %8d %10d %9d", $sformatf("scan_out[%0d]", chain), CHAIN_LENGTH[chain],
               arrival[chain], shifted, mismatches[chain], unknowns[chain]);
      if (arrival[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failures++;
      end
    end

    // The harness changes the inputs without hold timing at both clock edges
    $display("new values on %s: %0d in %0d cycles", harness.shift_inputs(), harness.shift_changes, cycles);
    if (harness.shift_changes < 2 * cycles - 1) begin
      $error("inputs without hold timing changed %0d times, expected %0d", harness.shift_changes, 2 * cycles - 1);
      failures++;
    end
    if (failures != 0) begin
      $error("%0d failures in the shift of %0d chains", failures, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS %0d chains, longest %0d", CHAINS, longest);
    end
    $finish;
  end

endmodule
