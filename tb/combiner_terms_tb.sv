// ==============================================================================
// combiner_terms_tb.sv : testbench of the combiner at other term counts
// ==============================================================================

`timescale 1ns/1ps

module combiner_terms_tb #(
  parameter int TERMS = 3
);

`include "combiner_bench.svh"

combiner #(
    .TERMS          (TERMS)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .up_frame       (up_frame),
    .up0_i          (up_i[0]),
    .up0_q          (up_q[0]),
    .up0_valid      (up_valid[0]),
    .up0_sof        (up_sof[0]),
    .up1_i          (up_i[1]),
    .up1_q          (up_q[1]),
    .up1_valid      (up_valid[1]),
    .up1_sof        (up_sof[1]),
    .up2_i          (up_i[2]),
    .up2_q          (up_q[2]),
    .up2_valid      (up_valid[2]),
    .up2_sof        (up_sof[2]),
    .up3_i          (up_i[3]),
    .up3_q          (up_q[3]),
    .up3_valid      (up_valid[3]),
    .up3_sof        (up_sof[3]),
    .up4_i          (up_i[4]),
    .up4_q          (up_q[4]),
    .up4_valid      (up_valid[4]),
    .up4_sof        (up_sof[4]),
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

endmodule
