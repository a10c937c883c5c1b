// ==============================================================================
// scan_shift_tb.v: shift a pattern through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`include "gate_ports.vh"

  localparam integer CHAINS = 8;
  localparam integer DEPTH  = 4096;
  localparam integer EXTRA  = 200;

  integer length [0:CHAINS-1];
  reg     sent   [0:CHAINS*DEPTH-1];
  integer chain;
  integer cycle;
  integer cycles;
  integer errors [0:CHAINS-1];
  integer failed;
  integer value;
  reg [8*16-1:0] format;
  reg [31:0] lfsr;

  // Both clocks run at the shift period of 40 ns.
  always #20 core_clk = ~core_clk;
  always #20 ring_clk = ~ring_clk;

  initial begin
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(format, "length%0d=%%d", chain);
      if (!$value$plusargs(format, value)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
      errors[chain] = 0;
    end
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: chains longer than the bench's %0d cycles", DEPTH);
      $finish;
    end

    // Test mode hands the resets to the ports, which stay released.
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    lfsr       = 32'h1d87_2b41;

    // A new bit goes in at each falling edge. After a chain's length in rising
    // edges it must come out, so at falling edge k the output is bit k - length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && scan_out[chain] !== sent[chain * DEPTH + cycle - length[chain]]) begin
          if (errors[chain] < 5)
            $display("chain %0d cycle %0d: out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain * DEPTH + cycle - length[chain]]);
          errors[chain] = errors[chain] + 1;
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain * DEPTH + cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain],
               cycles - length[chain], errors[chain]);
      if (errors[chain] > 0) failed = 1;
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else        $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
