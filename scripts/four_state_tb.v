// ==============================================================================
// four_state_tb.v: no unknown control output after reset
// ==============================================================================

`timescale 1ns/1ps

module four_state_tb;

`include "gate_ports.vh"

  localparam integer CYCLES = 600;

  integer cycle;
  integer unknown;
  integer data_unknown;

  always #3.76 core_clk = ~core_clk;
  always #20   ring_clk = ~ring_clk;

  // Resets are asserted from time zero and released together, away from both
  // clock edges. Each reset pin passes two stages before it clears anything,
  // and dn_* take it one core edge later still, so dn_* are checked from the
  // third core edge and ring_out_* from the second ring edge, while still in
  // reset, and at every core cycle after that. +skip_reset leaves both resets
  // released from the start, which must fail.
  initial begin
    core_rst_n = $test$plusargs("skip_reset");
    ring_rst_n = $test$plusargs("skip_reset");
    repeat (4) @(posedge ring_clk);
    #3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  integer core_edges;
  integer ring_edges;

  initial core_edges = 0;
  initial ring_edges = 0;

  always @(posedge core_clk) core_edges = core_edges + 1;
  always @(posedge ring_clk) ring_edges = ring_edges + 1;

  initial begin
    unknown      = 0;
    data_unknown = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      if ((core_edges >= 3 && ^{dn_valid, dn_sof} === 1'bx) ||
          (ring_edges >= 2 && ^{ring_out_valid, ring_out_sop} === 1'bx)) begin
        if (unknown < 5)
          $display("cycle %0d: dn_valid %b dn_sof %b ring_out_valid %b ring_out_sop %b",
                   cycle, dn_valid, dn_sof, ring_out_valid, ring_out_sop);
        unknown = unknown + 1;
      end
      if ((core_edges >= 3 && ^{dn_i, dn_q} === 1'bx) || (ring_edges >= 2 && ^ring_out_data === 1'bx))
        data_unknown = data_unknown + 1;
    end

    // scan_out follows the last register of each chain, some of which hold
    // data without a reset, so it is reported but not judged.
    $display("%0d core cycles from reset: %0d with an unknown control output, %0d with unknown data",
             CYCLES, unknown, data_unknown);
    $display("scan_out at the end: %b", scan_out);
    if (unknown > 0) $display("FOUR STATE FAIL");
    else             $display("FOUR STATE PASS");
    $finish;
  end

endmodule
