// ==========================================================================
// slot_timer.sv : downlink slot counter and frame flags
// ==========================================================================

module slot_timer (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       frame_pulse,
  input  logic       enable,
  output logic [7:0] slot,
  output logic       idle_slot,
  output logic       slot_read,
  output logic       initialized,
  output logic [7:0] sweep_address,
  output logic       active,
  output logic       slot_valid,
  output logic       slot_start,
  output logic [7:0] slot_number,
  output logic       slip
);

  localparam logic [7:0] FIRST_IDLE_SLOT = 8'd240;

  // ------------------------------------------------------------------------
  // Slot counter
  // ------------------------------------------------------------------------

  logic       frame_registered;
  logic       frame_seen;
  logic       slot_zero;
  logic [7:0] next_slot;

  assign next_slot = frame_registered ? 8'd0 : slot + 8'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_registered <= 1'b0;
      frame_seen       <= 1'b0;
      slot             <= 8'd0;
      slot_zero        <= 1'b1;
      idle_slot        <= 1'b0;
      slip             <= 1'b0;
    end else begin
      frame_registered <= frame_pulse;
      slot             <= next_slot;
      slot_zero        <= (next_slot == 8'd0);
      idle_slot        <= (next_slot >= FIRST_IDLE_SLOT);
      if (frame_registered) begin
        frame_seen <= 1'b1;
      end
      slip <= frame_registered && frame_seen && (slot != 8'd255);
    end
  end

  // ------------------------------------------------------------------------
  // Initialization sweep
  // ------------------------------------------------------------------------

  // Every uplink lane sets its own copy of the flag from the sweep address.
  // The keep stops synthesis from merging this flop with those copies.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_address <= 8'd0;
      initialized   <= 1'b0;
    end else if (!initialized) begin
      sweep_address <= sweep_address + 8'd1;
      initialized   <= (sweep_address == 8'd255);
    end
  end

  // ------------------------------------------------------------------------
  // Output enable and slot flags
  // ------------------------------------------------------------------------

  logic active_now;

  assign active_now = slot_zero ? enable : active;
  assign slot_read  = active_now && !idle_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active      <= 1'b0;
      slot_valid  <= 1'b0;
      slot_start  <= 1'b0;
      slot_number <= 8'd0;
    end else begin
      active      <= active_now;
      slot_valid  <= slot_read;
      slot_start  <= active_now && slot_zero;
      slot_number <= slot;
    end
  end

endmodule
