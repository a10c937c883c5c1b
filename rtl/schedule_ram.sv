// ==========================================================================
// schedule_ram.sv : single-port 256x64 schedule macro wrapper
// ==========================================================================

module schedule_ram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Fields start at bit 0, whose pins lie towards the spine. Spare bits are
  // written zero and never read.
  logic [63:0] read_word;
  logic [63:0] unused_read_word;

  assign read_data        = read_word[WIDTH-1:0];
  assign unused_read_word = read_word;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       ({{(64-WIDTH){1'b0}}, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

endmodule
