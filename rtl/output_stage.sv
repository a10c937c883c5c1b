// ==========================================================================
// output_stage.sv : scaling, rounding, saturation and downlink registers
// ==========================================================================

module output_stage #(
  parameter int TERMS    = 4,
  parameter int SUM_BITS = 25 + $clog2(TERMS)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                slot_valid,
  input  logic                slot_start,
  input  logic [2:0]          shift,
  input  logic [SUM_BITS-1:0] sum_i,
  input  logic [SUM_BITS-1:0] sum_q,
  output logic [11:0]         dn_i,
  output logic [11:0]         dn_q,
  output logic                dn_valid,
  output logic                dn_sof
);

  localparam int ROUNDED_BITS = SUM_BITS - 10;

  // ------------------------------------------------------------------------
  // Slot flag and shift delay
  // ------------------------------------------------------------------------

  logic [7:0]      valid_delay;
  logic [7:0]      start_delay;
  logic [6:0][2:0] shift_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      start_delay <= '0;
      shift_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[6:0], slot_valid};
      start_delay <= {start_delay[6:0], slot_start};
      shift_delay <= {shift_delay[5:0], shift};
    end
  end

  // ------------------------------------------------------------------------
  // Shift by 11 + s, round half to even, saturate
  // ------------------------------------------------------------------------

  function automatic logic [11:0] scale(input logic [SUM_BITS-1:0] value, input logic [2:0] amount);
    logic [SUM_BITS-1:0]     shifted;
    logic [6:0]              lost_mask;
    logic                    sticky;
    logic                    round_up;
    logic [ROUNDED_BITS-1:0] rounded;
    logic [ROUNDED_BITS-12:0] upper;

    shifted   = $signed(value) >>> amount;
    lost_mask = ~(7'h7f << amount);
    sticky    = (|(value[6:0] & lost_mask)) || (|shifted[9:0]);
    round_up  = shifted[10] && (sticky || shifted[11]);
    rounded   = {shifted[SUM_BITS-1], shifted[SUM_BITS-1:11]} + ROUNDED_BITS'(round_up);
    upper     = rounded[ROUNDED_BITS-1:11];

    if ((&upper) || !(|upper)) begin
      scale = rounded[11:0];
    end else if (rounded[ROUNDED_BITS-1]) begin
      scale = 12'h800;
    end else begin
      scale = 12'h7ff;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Downlink clear
  // ------------------------------------------------------------------------

  // The core reset reaches dn_* one core edge late, from a register placed
  // beside them, so that their clear settles long before the downlink
  // multiplexer samples them. The stages before them are cleared at the edge
  // before, so the sample taken at that edge is still a computed one.
  logic clear_stage;
  logic clear_n;

  always_ff @(posedge clk) begin
    clear_stage <= reset_n;
  end

  assign clear_n = test_mode ? reset_n : clear_stage;

  // ------------------------------------------------------------------------
  // Downlink registers
  // ------------------------------------------------------------------------

  // Disabled, rejected and idle slots reach here as a zero sum. The data gate
  // stays open for one slot after the last valid one to load that zero.
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_delay[7] || dn_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge clear_n) begin
    if (!clear_n) begin
      dn_i <= '0;
      dn_q <= '0;
    end else begin
      dn_i <= scale(sum_i, shift_delay[6]);
      dn_q <= scale(sum_q, shift_delay[6]);
    end
  end

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      dn_valid <= 1'b0;
      dn_sof   <= 1'b0;
    end else begin
      dn_valid <= valid_delay[7];
      dn_sof   <= start_delay[7];
    end
  end

endmodule
