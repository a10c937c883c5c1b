// ==============================================================================
// gate_ports.vh: combiner instance for the gate-level benches
// ==============================================================================

  reg         core_clk   = 1'b0;
  reg         ring_clk   = 1'b0;
  // The benches set the resets at time zero themselves: an initial value here
  // would pulse them low before a bench that leaves them released.
  reg         core_rst_n;
  reg         ring_rst_n;
  reg         test_mode  = 1'b0;
  reg         scan_en    = 1'b0;
  reg  [7:0]  scan_in    = 8'h00;
  wire [7:0]  scan_out;
  reg  [15:0] ring_in_data  = 16'h0000;
  reg         ring_in_valid = 1'b0;
  reg         ring_in_sop   = 1'b0;
  wire [15:0] ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_sop;
  wire [11:0] dn_i;
  wire [11:0] dn_q;
  wire        dn_valid;
  wire        dn_sof;

  combiner dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .up_frame       (1'b0),
    .up0_i          (12'h000),
    .up0_q          (12'h000),
    .up0_valid      (1'b0),
    .up0_sof        (1'b0),
    .up1_i          (12'h000),
    .up1_q          (12'h000),
    .up1_valid      (1'b0),
    .up1_sof        (1'b0),
    .up2_i          (12'h000),
    .up2_q          (12'h000),
    .up2_valid      (1'b0),
    .up2_sof        (1'b0),
    .up3_i          (12'h000),
    .up3_q          (12'h000),
    .up3_valid      (1'b0),
    .up3_sof        (1'b0),
    .up4_i          (12'h000),
    .up4_q          (12'h000),
    .up4_valid      (1'b0),
    .up4_sof        (1'b0),
    .dn_i           (dn_i),
    .dn_q           (dn_q),
    .dn_valid       (dn_valid),
    .dn_sof         (dn_sof),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );
