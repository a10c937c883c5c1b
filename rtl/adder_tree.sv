// ==========================================================================
// adder_tree.sv : sum of the term products
// ==========================================================================

module adder_tree #(
  parameter int TERMS    = 4,
  parameter int SUM_BITS = 25 + $clog2(TERMS)
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [25*TERMS-1:0]        product_i,
  input  logic [25*TERMS-1:0]        product_q,
  input  logic [TERMS-1:0]           product_enable,
  output logic signed [SUM_BITS-1:0] sum_i,
  output logic signed [SUM_BITS-1:0] sum_q
);

  // ------------------------------------------------------------------------
  // Disabled terms forced to zero
  // ------------------------------------------------------------------------

  // A gated product register keeps the value of the last enabled slot, so
  // the enable travelling beside it decides whether it counts.
  logic [TERMS-1:0][SUM_BITS-1:0] term_i;
  logic [TERMS-1:0][SUM_BITS-1:0] term_q;

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      term_i[k] = SUM_BITS'($signed(product_i[25 * k +: 25])) & {SUM_BITS{product_enable[k]}};
      term_q[k] = SUM_BITS'($signed(product_q[25 * k +: 25])) & {SUM_BITS{product_enable[k]}};
    end
  end

  // ------------------------------------------------------------------------
  // Sum
  // ------------------------------------------------------------------------

  logic [SUM_BITS-1:0] next_sum_i;
  logic [SUM_BITS-1:0] next_sum_q;

  always_comb begin
    next_sum_i = '0;
    next_sum_q = '0;
    for (int k = 0; k < TERMS; k++) begin
      next_sum_i = next_sum_i + term_i[k];
      next_sum_q = next_sum_q + term_q[k];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= next_sum_i;
      sum_q <= next_sum_q;
    end
  end

endmodule
