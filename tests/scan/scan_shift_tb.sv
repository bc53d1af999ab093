// Scan shift through every chain, all chains at once
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, SHIFT_CYCLES and the traced length, inversion and use of each chain
  `include "scan_chains.svh"

  localparam int WALK_START = 256;
  localparam int WALK_ONE = WALK_START + 64;
  localparam int RANDOM_START = 512;

  logic clk_shift = 1'b0;
  logic clk_forwarded = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift at 25 MHz, functional clocks left running so that a missing clock mux shows
  always #20 clk_shift = ~clk_shift;
  always #3.3 clk_forwarded = ~clk_forwarded;
  always #10.1 clk_apb = ~clk_apb;

  scan_dut dut (.*);

  bit sent [CHAINS][SHIFT_CYCLES];
  bit seen [CHAINS][SHIFT_CYCLES];

  // alternating bits, a walking one, then a pseudo-random tail that differs per chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (cycle < WALK_START) begin
          sent[chain][cycle] = cycle[0];
        end else if (cycle < RANDOM_START) begin
          sent[chain][cycle] = (cycle == WALK_ONE);
        end else begin
          sent[chain][cycle] = lfsr[0];
        end
      end
    end
  endtask

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < SHIFT_CYCLES; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ CHAIN_INVERTED[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // on a failure, the delay at which the output would have matched, if any
  function automatic int matching_delay(int chain);
    for (int delay = 1; delay < SHIFT_CYCLES - RANDOM_START; delay++) begin
      if (mismatches(chain, delay) == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed = 0;
    make_patterns();

    // sample out and drive in at the falling edge, so that out[n] = in[n - length]
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_shift);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int delay;
      if (!CHAIN_CHECKED[chain]) begin
        continue;
      end
      errors = mismatches(chain, CHAIN_LENGTH[chain]);
      if (errors == 0) begin
        $display("chain %0d: pass, %0d flops, %0d bits out", chain, CHAIN_LENGTH[chain],
                 SHIFT_CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        delay = matching_delay(chain);
        failed++;
        if (delay > 0) begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong, the pattern arrives after %0d cycles, not %0d",
                   chain, errors, SHIFT_CYCLES - CHAIN_LENGTH[chain], delay, CHAIN_LENGTH[chain]);
        end else begin
          $display("chain %0d: FAIL, %0d of %0d bits wrong after %0d cycles, at no delay does the pattern come out",
                   chain, errors, SHIFT_CYCLES - CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
        end
      end
    end

    if (failed != 0) begin
      $fatal(1, "%0d chains failed", failed);
    end
    $display("shift done after %0d cycles", SHIFT_CYCLES);
    $finish;
  end

endmodule
