`timescale 1ns / 1ps

// Scan shift flush

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam int REPORT_EVERY = 500;
  localparam int ERROR_LIMIT = 10;

  logic clk;
  logic scan_en;
  logic [SCAN_IN_WIDTH-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  // Run settings
  int extra_bits = LONGEST_CHAIN;
  int shift_cycles;

  initial begin
    void'($value$plusargs("extra_bits=%d", extra_bits));
    shift_cycles = LONGEST_CHAIN + extra_bits;
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles at %0.1f ns", CHAIN_COUNT, LONGEST_CHAIN,
             shift_cycles, 2.0 * HALF_PERIOD_NS);
  end

  // Silence memory access checks
  // During shift their enables and addresses carry pattern bits, which are no accesses.
  initial begin
    $assertoff(0, dut);
  end

  // Slow shift clock
  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // Draw a pattern bit
  // Each chain runs its own 32-bit xorshift from a distinct seed, so that no two chains carry the same bits.
  logic [31:0] state [CHAIN_COUNT];

  function automatic bit next_bit(input int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Find the length that explains a chain's output
  // Returns the first length and polarity under which every bit seen after the flush matches, or 0 where none does.
  localparam int LEAST_COMPARED = 64;

  function automatic int measured_length(input int chain, output bit inverts);
    int last_cycle;
    bit agrees;
    last_cycle = seen[chain].size() - 1;
    for (int length = 1; last_cycle - length + 1 >= LEAST_COMPARED; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agrees = 1'b1;
        for (int cycle = length - 1; cycle <= last_cycle && agrees; cycle++) begin
          agrees = seen[chain][cycle] === (sent[chain][cycle - length + 1] ^ polarity[0]);
        end
        if (agrees) begin
          inverts = polarity[0];
          return length;
        end
      end
    end
    inverts = 1'b0;
    return 0;
  endfunction

  // Shift and compare
  // A bit sent before rising edge s leaves the chain's last flop after edge s + length - 1.
  bit sent [CHAIN_COUNT][$];
  logic seen [CHAIN_COUNT][$];
  longint bits_checked [CHAIN_COUNT];
  longint mismatches [CHAIN_COUNT];
  longint total_mismatches = 0;

  initial begin
    int failures;
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      bits_checked[chain] = 0;
      mismatches[chain] = 0;
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      sent[chain].push_back(next_bit(chain));
      scan_in[CHAIN_SOURCE[chain]] = sent[chain][$];
    end
    wait (shift_cycles > 0);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
          bits_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (total_mismatches <= ERROR_LIMIT) begin
              $error("scan: chain %0d after edge %0d gives %b, %b expected", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[CHAIN_SOURCE[chain]] = sent[chain][$];
      end
      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan: %0d of %0d cycles shifted, %0d mismatches", cycle + 1, shift_cycles, total_mismatches);
      end
    end

    // Verdict for each chain
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d from scan_in[%0d], %0d flops, %0d bits checked, %0d mismatches", chain,
               CHAIN_SOURCE[chain], CHAIN_LENGTH[chain], bits_checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        bit inverts;
        int length;
        length = measured_length(chain, inverts);
        if (length == 0) begin
          $display("scan: chain %0d gives out no pattern that was shifted in, at any length up to %0d", chain,
                   shift_cycles - LEAST_COMPARED + 1);
        end else begin
          $display("scan: chain %0d shifts through %0d flops, %s, where the netlist traces %0d, %s", chain, length,
                   inverts ? "inverting" : "not inverting", CHAIN_LENGTH[chain],
                   CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
        end
      end
      if (bits_checked[chain] < CHAIN_LENGTH[chain]) begin
        $display("scan: chain %0d checked fewer bits than it holds, so it was never wholly flushed", chain);
      end
      if (mismatches[chain] != 0 || bits_checked[chain] < CHAIN_LENGTH[chain]) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan: PASS, every chain shifted its pattern through");
    end else begin
      $error("scan: FAIL, %0d of %0d chains did not shift their pattern through", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
