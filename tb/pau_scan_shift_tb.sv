// Scan shift testbench

`timescale 1ns/1ps

module pau_scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 96;
  localparam int CYCLES = LONGEST_CHAIN + EXTRA_BITS;

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Hold the functional clocks and resets still, since shift needs scan_clk alone
  pau dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .scan_clk(scan_clk),
    .lnk01_clk(1'b0),
    .lnk01_rst_n(1'b1),
    .lnk23_clk(1'b0),
    .lnk23_rst_n(1'b1),
    .pclk(1'b0),
    .apb_rst_n(1'b1),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int early [CHAIN_COUNT];
  logic [CHAIN_COUNT-1:0] pattern [CYCLES];
  logic [31:0] state;
  int failed_chains;
  int judged_chains;
  int only_chain;
  int last_cycle;
  string note;

  // Draw a pseudo-random bit from a shift register
  task automatic next_bit(output logic value);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    value = state[7];
  endtask

  initial begin
    // Judge one chain alone with +chain=N, and stop once it has shifted its bits out
    only_chain = -1;
    last_cycle = CYCLES;
    if ($value$plusargs("chain=%d", only_chain)) begin
      last_cycle = chain_flops(only_chain) + EXTRA_BITS;
      $display("scan-shift: judging chain %0d alone", only_chain);
    end
    $display("scan-shift: %0d chains, longest %0d flops, %0d shift cycles", CHAIN_COUNT, LONGEST_CHAIN, last_cycle);

    // Fill each chain's pattern, starting with 0011 so that both values and both edges pass
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        logic value;
        next_bit(value);
        pattern[cycle][chain] = cycle < 4 ? (cycle >= 2) : value;
      end
      errors[chain] = 0;
      compared[chain] = 0;
      early[chain] = 0;
    end

    // Drive scan_in, clock once and read scan_out half a period later
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[cycle][chain];
      end
      #(PERIOD_NS / 2) scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int first;
        logic expected;
        if (only_chain >= 0 && chain != only_chain) begin
          continue;
        end
        first = cycle - chain_flops(chain) + 1;
        if (first < 0) begin
          // The chain still holds its unknown start state, so a known value means a shorter chain
          if (scan_out[chain] !== 1'bx && early[chain] == 0) begin
            early[chain] = cycle + 1;
            $display("scan-shift: chain %0d FAIL scan_out is %b after %0d clocks, before its %0d flops have filled",
                     chain, scan_out[chain], cycle + 1, chain_flops(chain));
          end
        end else begin
          expected = pattern[first][chain] ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan-shift: chain %0d FAIL after %0d clocks scan_out is %b, bit %0d shifted in as %b, expected %b",
                       chain, cycle + 1, scan_out[chain], first, pattern[first][chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if ((cycle + 1) % 256 == 0) begin
        $display("scan-shift: %0d of %0d clocks", cycle + 1, last_cycle);
        $fflush();
      end
    end

    // Report each chain
    failed_chains = 0;
    judged_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (only_chain >= 0 && chain != only_chain) begin
        continue;
      end
      judged_chains++;
      if (errors[chain] != 0 || early[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failed_chains++;
        note = early[chain] != 0 ? ", known value too early" : "";
        $display("scan-shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong%s", chain, chain_flops(chain),
                 errors[chain], compared[chain], note);
      end else begin
        note = chain_inverts(chain) ? " (inverted)" : "";
        $display("scan-shift: chain %0d ok, %0d flops, %0d bits out as predicted%s", chain, chain_flops(chain),
                 compared[chain], note);
      end
    end
    if (failed_chains != 0 || judged_chains == 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, judged_chains);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", judged_chains);
    $finish;
  end

endmodule
