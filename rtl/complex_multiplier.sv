// ==========================================================================
// complex_multiplier.sv : two-stage full-precision complex product
// ==========================================================================

module complex_multiplier (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic [23:0]        weight,
  input  logic [23:0]        sample,
  input  logic               enable,
  output logic signed [24:0] product_i,
  output logic signed [24:0] product_q,
  output logic               product_enable
);

  // ------------------------------------------------------------------------
  // Weight delay to the operand stage
  // ------------------------------------------------------------------------

  logic [2:0][23:0] weight_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_delay <= '0;
    end else begin
      weight_delay <= {weight_delay[1:0], weight};
    end
  end

  // ------------------------------------------------------------------------
  // Enable delay
  // ------------------------------------------------------------------------

  logic operand_enable;
  logic partial_enable;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_enable <= 1'b0;
      partial_enable <= 1'b0;
      product_enable <= 1'b0;
    end else begin
      operand_enable <= enable;
      partial_enable <= operand_enable;
      product_enable <= partial_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------------

  logic               operand_clk;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable      (enable),
    .scan_en     (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      sample_i <= sample[23:12];
      sample_q <= sample[11:0];
      weight_i <= weight_delay[2][11:0];
      weight_q <= weight_delay[2][23:12];
    end
  end

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------

  logic               partial_clk;
  logic signed [23:0] partial_ii;
  logic signed [23:0] partial_qq;
  logic signed [23:0] partial_iq;
  logic signed [23:0] partial_qi;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable      (operand_enable),
    .scan_en     (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_ii <= '0;
      partial_qq <= '0;
      partial_iq <= '0;
      partial_qi <= '0;
    end else begin
      partial_ii <= sample_i * weight_i;
      partial_qq <= sample_q * weight_q;
      partial_iq <= sample_i * weight_q;
      partial_qi <= sample_q * weight_i;
    end
  end

  // ------------------------------------------------------------------------
  // Product
  // ------------------------------------------------------------------------

  logic product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable      (partial_enable),
    .scan_en     (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 25'(partial_ii) - 25'(partial_qq);
      product_q <= 25'(partial_iq) + 25'(partial_qi);
    end
  end

endmodule
