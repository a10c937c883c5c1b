// ==========================================================================
// address_generator.sv : term decode and per-bank read addresses
// ==========================================================================

module address_generator #(
  parameter int TERMS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 slot_valid,
  input  logic [7:0]           slot_number,
  input  logic [8*TERMS-1:0]   offset,
  input  logic [3*TERMS-1:0]   source,
  output logic [4:0]           bank_read_enable,
  output logic [39:0]          bank_address,
  output logic [TERMS-1:0]     term_enable,
  output logic [3*TERMS-1:0]   term_select,
  output logic                 reject
);

  localparam int BANKS = 5;

  // ------------------------------------------------------------------------
  // Slot delay to the entry capture
  // ------------------------------------------------------------------------

  logic       entry_valid;
  logic [7:0] entry_slot;

  // The output stage registers the same slot flag, and synthesis merges the
  // two. The keep makes this flop the one that remains, so the decode below
  // is not driven from beside the output.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_slot  <= 8'd0;
    end else begin
      entry_valid <= slot_valid;
      entry_slot  <= slot_number;
    end
  end

  // ------------------------------------------------------------------------
  // Read slot, source decode and duplicate check
  // ------------------------------------------------------------------------

  logic [TERMS-1:0][7:0]     read_slot;
  logic [TERMS-1:0]          enabled;
  logic [TERMS*BANKS-1:0]    bank_match;
  logic                      duplicate;

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      read_slot[k] = entry_slot - offset[8 * k +: 8];
      enabled[k]   = entry_valid && (source[3 * k +: 3] < 3'(BANKS));
      for (int u = 0; u < BANKS; u++) begin
        bank_match[BANKS * k + u] = enabled[k] && (source[3 * k +: 3] == 3'(u));
      end
    end
  end

  always_comb begin
    duplicate = 1'b0;
    for (int k = 0; k < TERMS; k++) begin
      for (int j = 0; j < TERMS; j++) begin
        if (j > k) begin
          duplicate = duplicate || (|(bank_match[BANKS * k +: BANKS] & bank_match[BANKS * j +: BANKS]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Per-bank read address
  // ------------------------------------------------------------------------

  // The address is an AND-OR of the matching terms and does not wait for the
  // duplicate check, which only clears the read enable.
  logic [BANKS-1:0]      next_read_enable;
  logic [BANKS-1:0][7:0] next_address;

  always_comb begin
    for (int u = 0; u < BANKS; u++) begin
      next_read_enable[u] = 1'b0;
      next_address[u]     = 8'd0;
      for (int k = 0; k < TERMS; k++) begin
        next_read_enable[u] = next_read_enable[u] || bank_match[BANKS * k + u];
        next_address[u]     = next_address[u] | (read_slot[k] & {8{bank_match[BANKS * k + u]}});
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_enable <= '0;
      bank_address     <= '0;
    end else begin
      bank_read_enable <= next_read_enable & {BANKS{!duplicate}};
      bank_address     <= next_address;
    end
  end

  // ------------------------------------------------------------------------
  // Term enables and selects to the crossbar stage
  // ------------------------------------------------------------------------

  logic [TERMS-1:0]   address_term_enable;
  logic [3*TERMS-1:0] address_term_select;
  logic [TERMS-1:0]   read_term_enable;
  logic [3*TERMS-1:0] read_term_select;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reject              <= 1'b0;
      address_term_enable <= '0;
      address_term_select <= '0;
      read_term_enable    <= '0;
      read_term_select    <= '0;
      term_enable         <= '0;
      term_select         <= '0;
    end else begin
      reject              <= duplicate;
      address_term_enable <= enabled & {TERMS{!duplicate}};
      address_term_select <= source;
      read_term_enable    <= address_term_enable;
      read_term_select    <= address_term_select;
      term_enable         <= read_term_enable;
      term_select         <= read_term_select;
    end
  end

endmodule
