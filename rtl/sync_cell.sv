// ==========================================================================
// sync_cell.sv : two-stage data and reset synchronizer
// ==========================================================================

module sync_cell #(
  parameter int WIDTH      = 1,
  parameter bit RESET_SYNC = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  generate
    if (RESET_SYNC) begin : g_reset
      // Both edges of the reset pin on d pass the two stages, so the clear
      // that q drives always starts at a clock edge. The pin bypasses them
      // in test mode so that scan controls the clear.
      assign q = test_mode ? d : stage2;
    end else begin : g_data
      logic unused_test_mode;
      assign unused_test_mode = test_mode;
      assign q = stage2;
    end
  endgenerate

endmodule
