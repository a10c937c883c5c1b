// ==========================================================================
// uplink_writer.sv : uplink input register and skew bank write
// ==========================================================================

module uplink_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [11:0] uplink_i,
  input  logic [11:0] uplink_q,
  input  logic        uplink_valid,
  input  logic        uplink_sof,
  input  logic [7:0]  sweep_address,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [23:0] write_sample,
  output logic        frame_error
);

  // ------------------------------------------------------------------------
  // Initialization flag
  // ------------------------------------------------------------------------

  // Each lane sets its own copy of the slot timer's flag from the same sweep
  // count, in the same cycle, so that the copy is placed beside the lane. The
  // keep stops synthesis from merging the copies back into one flop.
  logic initialized;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      initialized <= 1'b0;
    end else if (!initialized) begin
      initialized <= (sweep_address == 8'd255);
    end
  end

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic        sample_clk;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic        sample_sof;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable      (uplink_valid),
    .scan_en     (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= uplink_i;
      sample_q <= uplink_q;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_sof   <= 1'b0;
    end else begin
      sample_valid <= uplink_valid;
      sample_sof   <= uplink_sof;
    end
  end

  // ------------------------------------------------------------------------
  // Write pointer and alignment
  // ------------------------------------------------------------------------

  logic [7:0] pointer;
  logic       aligned;
  logic       pointer_zero;
  logic       sample_write;
  logic [7:0] sample_address;

  assign pointer_zero   = (pointer == 8'd0);
  assign sample_write   = initialized && sample_valid && (aligned || sample_sof);
  assign sample_address = sample_sof ? 8'd0 : pointer;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer     <= 8'd0;
      aligned     <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (sample_write) begin
        pointer <= sample_address + 8'd1;
      end
      if (initialized && sample_valid && sample_sof) begin
        aligned <= 1'b1;
      end
      frame_error <= initialized && sample_valid && aligned && (sample_sof != pointer_zero);
    end
  end

  // ------------------------------------------------------------------------
  // Bank write
  // ------------------------------------------------------------------------

  // Initialization clears the word at the sweep address.
  always_comb begin
    if (!initialized) begin
      write_enable  = 1'b1;
      write_address = sweep_address;
      write_sample  = '0;
    end else begin
      write_enable  = sample_write;
      write_address = sample_address;
      write_sample  = {sample_i, sample_q};
    end
  end

endmodule
