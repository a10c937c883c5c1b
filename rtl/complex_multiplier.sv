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
  logic signed [11:0] weight_for_ii;
  logic signed [11:0] weight_for_qi;
  logic signed [11:0] weight_for_qq;
  logic signed [11:0] weight_for_iq;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= sample[23:12];
      sample_q <= sample[11:0];
    end
  end

  // Each weight is held once for each of its two products, to halve the
  // load on a weight flop. The keep attribute stops synthesis from merging
  // the copies back into one register.

  (* keep *)
  always_ff @(posedge operand_clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_for_ii <= '0;
      weight_for_qi <= '0;
      weight_for_qq <= '0;
      weight_for_iq <= '0;
    end else begin
      weight_for_ii <= weight_delay[2][11:0];
      weight_for_qi <= weight_delay[2][11:0];
      weight_for_qq <= weight_delay[2][23:12];
      weight_for_iq <= weight_delay[2][23:12];
    end
  end

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------

  // Every 12 x 12 product is split over the weight's halves to shorten this
  // stage. The low half is unsigned and the high half carries the sign, so
  // the product is low + (high << 6), summed in the product stage.

  logic               partial_clk;
  logic signed [17:0] partial_ii_low;
  logic signed [17:0] partial_ii_high;
  logic signed [17:0] partial_qq_low;
  logic signed [17:0] partial_qq_high;
  logic signed [17:0] partial_iq_low;
  logic signed [17:0] partial_iq_high;
  logic signed [17:0] partial_qi_low;
  logic signed [17:0] partial_qi_high;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_ii_low  <= '0;
      partial_ii_high <= '0;
      partial_qq_low  <= '0;
      partial_qq_high <= '0;
      partial_iq_low  <= '0;
      partial_iq_high <= '0;
      partial_qi_low  <= '0;
      partial_qi_high <= '0;
    end else begin
      partial_ii_low  <= sample_i * $signed({1'b0, weight_for_ii[5:0]});
      partial_ii_high <= sample_i * $signed(weight_for_ii[11:6]);
      partial_qq_low  <= sample_q * $signed({1'b0, weight_for_qq[5:0]});
      partial_qq_high <= sample_q * $signed(weight_for_qq[11:6]);
      partial_iq_low  <= sample_i * $signed({1'b0, weight_for_iq[5:0]});
      partial_iq_high <= sample_i * $signed(weight_for_iq[11:6]);
      partial_qi_low  <= sample_q * $signed({1'b0, weight_for_qi[5:0]});
      partial_qi_high <= sample_q * $signed(weight_for_qi[11:6]);
    end
  end

  // ------------------------------------------------------------------------
  // Product
  // ------------------------------------------------------------------------

  logic product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= 25'(partial_ii_low) + 25'($signed({partial_ii_high, 6'd0}))
                 - 25'(partial_qq_low) - 25'($signed({partial_qq_high, 6'd0}));
      product_q <= 25'(partial_iq_low) + 25'($signed({partial_iq_high, 6'd0}))
                 + 25'(partial_qi_low) + 25'($signed({partial_qi_high, 6'd0}));
    end
  end

endmodule
