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
      // The raw reset bypasses both stages in test mode so that scan controls it.
      assign q = test_mode ? {WIDTH{reset_n}} : stage2;
    end else begin : g_data
      logic unused_test_mode;
      assign unused_test_mode = test_mode;
      assign q = stage2;
    end
  endgenerate

endmodule
