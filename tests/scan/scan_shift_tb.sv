// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Each pattern fills the longest chain and is flushed by the next one
  // The four-state run shifts zeros and then ones alone. It only has to show
  // that nothing unknown leaves a filled chain, and little switching keeps
  // Icarus fast enough for the top.
  localparam int PHASE = LONGEST + 8;
`ifdef FOUR_STATE
  localparam int MARKER = PHASE;
  localparam int STEPS = 2 * PHASE + 2;
`else
  localparam int MARKER = 3 * PHASE;
  localparam int STEPS = 4 * PHASE + 2;
`endif
  localparam int WARMUP = 8;

  logic test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int unknown_before [CHAINS];
  int first_wrong [CHAINS];
  int latency [CHAINS];
  int passed = 0;
  int failed = 0;

  scan_harness harness (
    .test_clock(test_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the test clock at 25 MHz
  always #20 test_clock = !test_clock;

  // Give the bit that enters every chain at a step
  function automatic bit stream(input int step);
`ifdef FOUR_STATE
    return step >= MARKER;
`else
    if (step < PHASE) begin
      return step[0];
    end
    if (step < 2 * PHASE) begin
      return ((step - PHASE) >> 1) & 1;
    end
    return step == MARKER;
`endif
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      unknown_before[chain] = 0;
      first_wrong[chain] = -1;
      latency[chain] = -1;
    end

    // Let the reset synchronizers release with every reset held inactive
    repeat (WARMUP) @(negedge test_clock);

    // Sample every scan_out, then drive the next bit
    // Odd chains carry the complement, so that two chains swapped or joined
    // give wrong bits.
    for (int step = 0; step < STEPS; step++) begin
      @(negedge test_clock);
`ifdef FOUR_STATE
      if (step == 0) begin
        $display("Shifting zeros for %0d cycles", PHASE);
      end else if (step == PHASE) begin
        $display("Shifting ones for %0d cycles", STEPS - PHASE);
      end
`else
      if (step == 0) begin
        $display("Shifting 0101 for %0d cycles", PHASE);
      end else if (step == PHASE) begin
        $display("Shifting 0011 for %0d cycles", PHASE);
      end else if (step == 2 * PHASE) begin
        $display("Shifting a lone 1 in %0d zeros", STEPS - 2 * PHASE - 1);
      end
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic observed;
        logic expected;
        length = chain_length(chain);
        observed = scan_out[chain] ^ chain_inverted(chain) ^ chain[0];
        if (step >= length) begin
          expected = stream(step - length);
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknown[chain]++;
          end else if (observed !== expected) begin
            wrong[chain]++;
          end
          if (observed !== expected && first_wrong[chain] < 0) begin
            first_wrong[chain] = step;
          end
        end else if ($isunknown(observed)) begin
          unknown_before[chain]++;
        end
        if (step >= MARKER && latency[chain] < 0 && observed === 1'b1) begin
          latency[chain] = step - MARKER;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(step) ^ chain[0];
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = wrong[chain] == 0 && unknown[chain] == 0 && latency[chain] == chain_length(chain)
          && compared[chain] == STEPS - chain_length(chain);
      $display("chain %0d: length %0d, latency %0d, %0d bits compared, %0d wrong, %0d unknown (%0d before the fill): %s",
               chain, chain_length(chain), latency[chain], compared[chain], wrong[chain], unknown[chain],
               unknown_before[chain], good ? "pass" : "FAIL");
      if (first_wrong[chain] >= 0) begin
        $display("chain %0d: first bad bit at step %0d", chain, first_wrong[chain]);
      end
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
