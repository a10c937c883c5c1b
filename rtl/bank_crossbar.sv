// ==========================================================================
// bank_crossbar.sv : bypass select and bank-to-term routing
// ==========================================================================

module bank_crossbar #(
  parameter int TERMS = 4
) (
  input  logic [119:0]          read_sample,
  input  logic [4:0]            bypass_hit,
  input  logic [119:0]          bypass_sample,
  input  logic [3*TERMS-1:0]    term_select,
  output logic [24*TERMS-1:0]   term_sample
);

  localparam int BANKS = 5;

  // ------------------------------------------------------------------------
  // Bypass select
  // ------------------------------------------------------------------------

  logic [BANKS-1:0][23:0] bank_word;

  always_comb begin
    for (int u = 0; u < BANKS; u++) begin
      bank_word[u] = bypass_hit[u] ? bypass_sample[24 * u +: 24] : read_sample[24 * u +: 24];
    end
  end

  // ------------------------------------------------------------------------
  // Term select
  // ------------------------------------------------------------------------

  // A disabled term may carry any select, because its operand register stays
  // closed.
  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      term_sample[24 * k +: 24] = '0;
      for (int u = 0; u < BANKS; u++) begin
        if (term_select[3 * k +: 3] == 3'(u)) begin
          term_sample[24 * k +: 24] = bank_word[u];
        end
      end
    end
  end

endmodule
