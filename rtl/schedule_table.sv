// ==========================================================================
// schedule_table.sv : schedule macros, address multiplexer and capture
// ==========================================================================

module schedule_table #(
  parameter int TERMS = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [7:0]              slot,
  input  logic                    slot_read,
  input  logic                    initialized,
  input  logic [7:0]              sweep_address,
  input  logic                    write_valid,
  input  logic [7:0]              write_address,
  input  logic [35*TERMS+2:0]     write_entry,
  input  logic                    capture_enable,
  output logic [2:0]              shift,
  output logic [8*TERMS-1:0]      offset,
  output logic [3*TERMS-1:0]      source,
  output logic [24*TERMS-1:0]     weight
);

  localparam int ENTRY_BITS  = 35 * TERMS + 3;
  localparam int LOW_BITS    = 11 * TERMS + 3;
  localparam int WEIGHT_HALF = 12 * TERMS;

  // ------------------------------------------------------------------------
  // Address multiplexer
  // ------------------------------------------------------------------------

  // Initialization disables every term with source 7.
  function automatic logic [ENTRY_BITS-1:0] disabled_entry();
    disabled_entry = '0;
    for (int k = 0; k < TERMS; k++) begin
      disabled_entry[3 + 11 * k + 8 +: 3] = 3'd7;
    end
  endfunction

  localparam logic [ENTRY_BITS-1:0] INITIAL_ENTRY = disabled_entry();

  logic                  table_write;
  logic [7:0]            table_address;
  logic [ENTRY_BITS-1:0] table_entry;

  always_comb begin
    if (!initialized) begin
      table_write   = 1'b1;
      table_address = sweep_address;
      table_entry   = INITIAL_ENTRY;
    end else if (write_valid) begin
      table_write   = 1'b1;
      table_address = write_address;
      table_entry   = write_entry;
    end else begin
      table_write   = 1'b0;
      table_address = slot;
      table_entry   = write_entry;
    end
  end

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  logic [LOW_BITS-1:0]    low_word;
  logic [WEIGHT_HALF-1:0] weight_low_word;
  logic [WEIGHT_HALF-1:0] weight_high_word;

  schedule_ram #(.WIDTH(LOW_BITS)) u_ram0 (
    .clk        (clk),
    .read_enable  (slot_read),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_entry[LOW_BITS-1:0]),
    .read_data    (low_word)
  );

  schedule_ram #(.WIDTH(WEIGHT_HALF)) u_ram1 (
    .clk        (clk),
    .read_enable  (slot_read),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_entry[LOW_BITS +: WEIGHT_HALF]),
    .read_data    (weight_low_word)
  );

  schedule_ram #(.WIDTH(WEIGHT_HALF)) u_ram2 (
    .clk        (clk),
    .read_enable  (slot_read),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_entry[LOW_BITS + WEIGHT_HALF +: WEIGHT_HALF]),
    .read_data    (weight_high_word)
  );

  // ------------------------------------------------------------------------
  // Capture at the pins
  // ------------------------------------------------------------------------

  logic [2:0]             capture_clk;
  logic [LOW_BITS-1:0]    low_capture;
  logic [WEIGHT_HALF-1:0] weight_low_capture;
  logic [WEIGHT_HALF-1:0] weight_high_capture;

  // One gate per macro, each placed beside its own capture register.
  for (genvar m = 0; m < 3; m++) begin : g_capture_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable      (capture_enable),
      .scan_en     (scan_en),
      .gated_clk (capture_clk[m])
    );
  end

  always_ff @(posedge capture_clk[0] or negedge reset_n) begin
    if (!reset_n) begin
      low_capture <= '0;
    end else begin
      low_capture <= low_word;
    end
  end

  always_ff @(posedge capture_clk[1] or negedge reset_n) begin
    if (!reset_n) begin
      weight_low_capture <= '0;
    end else begin
      weight_low_capture <= weight_low_word;
    end
  end

  always_ff @(posedge capture_clk[2] or negedge reset_n) begin
    if (!reset_n) begin
      weight_high_capture <= '0;
    end else begin
      weight_high_capture <= weight_high_word;
    end
  end

  // ------------------------------------------------------------------------
  // Fields
  // ------------------------------------------------------------------------

  assign shift  = low_capture[2:0];
  assign weight = {weight_high_capture, weight_low_capture};

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      offset[8 * k +: 8] = low_capture[3 + 11 * k +: 8];
      source[3 * k +: 3] = low_capture[3 + 11 * k + 8 +: 3];
    end
  end

endmodule
