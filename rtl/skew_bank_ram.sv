// ==========================================================================
// skew_bank_ram.sv : two-port 256x32 skew bank macro wrapper
// ==========================================================================

module skew_bank_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_sample,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [23:0] read_sample
);

  // The sample sits on bits 31:8, whose pins lie at the east end of the macro
  // in both the R0 and MX orientations, next to the spine. Bits 7:0 are
  // written zero and never read.
  logic [7:0]  unused_read_bits;
  logic [31:0] unused_write_port_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       ({write_sample, 8'h00}),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_write_port_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      ({read_sample, unused_read_bits}),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

endmodule
