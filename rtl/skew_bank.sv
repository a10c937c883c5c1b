// ==========================================================================
// skew_bank.sv : skew bank with read capture and bypass
// ==========================================================================

module skew_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [23:0] write_sample,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [23:0] read_sample,
  output logic        bypass_hit,
  output logic [23:0] bypass_sample
);

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------

  logic [23:0] macro_sample;

  skew_bank_ram u_ram (
    .clk         (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_sample  (write_sample),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_sample   (macro_sample)
  );

  // ------------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_sample <= '0;
    end else begin
      read_sample <= macro_sample;
    end
  end

  // ------------------------------------------------------------------------
  // Same-address bypass
  // ------------------------------------------------------------------------

  // A read and a write of one address at the same edge return the old word,
  // so the written sample is kept for two cycles and selected after capture.
  logic        write_hit;
  logic [23:0] write_copy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_hit     <= 1'b0;
      write_copy    <= '0;
      bypass_hit    <= 1'b0;
      bypass_sample <= '0;
    end else begin
      write_hit     <= write_enable && read_enable && (write_address == read_address);
      write_copy    <= write_sample;
      bypass_hit    <= write_hit;
      bypass_sample <= write_copy;
    end
  end

endmodule
