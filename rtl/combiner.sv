// ==========================================================================
// combiner.sv : multicast subchannel combiner top level
// ==========================================================================

module combiner #(
  parameter int TERMS = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        up_frame,
  input  logic [11:0] up0_i,
  input  logic [11:0] up0_q,
  input  logic        up0_valid,
  input  logic        up0_sof,
  input  logic [11:0] up1_i,
  input  logic [11:0] up1_q,
  input  logic        up1_valid,
  input  logic        up1_sof,
  input  logic [11:0] up2_i,
  input  logic [11:0] up2_q,
  input  logic        up2_valid,
  input  logic        up2_sof,
  input  logic [11:0] up3_i,
  input  logic [11:0] up3_q,
  input  logic        up3_valid,
  input  logic        up3_sof,
  input  logic [11:0] up4_i,
  input  logic [11:0] up4_q,
  input  logic        up4_valid,
  input  logic        up4_sof,
  output logic [11:0] dn_i,
  output logic [11:0] dn_q,
  output logic        dn_valid,
  output logic        dn_sof,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop
);

  localparam int ENTRY_BITS = 35 * TERMS + 3;
  localparam int WRITE_BITS = 1 + 8 + ENTRY_BITS;
  localparam int SUM_BITS   = 25 + $clog2(TERMS);

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;
  logic pin_reset_ring_n;
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  sync_cell #(.RESET_SYNC(1'b1)) u_core_reset (
    .clk       (core_clk),
    .reset_n   (1'b1),
    .test_mode (test_mode),
    .d         (core_rst_n),
    .q         (core_reset_n)
  );

  sync_cell #(.RESET_SYNC(1'b1)) u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (1'b1),
    .test_mode (test_mode),
    .d         (ring_rst_n),
    .q         (ring_reset_n)
  );

  // The ring side must refuse writes from the moment either reset pin falls,
  // so its refusal flag is cleared at once by the pins and released through
  // two ring stages. It only masks the accept decision.
  sync_cell #(.RESET_SYNC(1'b0)) u_pin_reset_ring (
    .clk       (ring_clk),
    .reset_n   (core_rst_n & ring_rst_n),
    .test_mode (1'b0),
    .d         (1'b1),
    .q         (pin_reset_ring_n)
  );

  // Each side clears its FIFO pointer only on a reset that the other side has
  // taken, so a pulse that one domain misses leaves the pointers in step. The
  // core reset flag in the ring domain is cleared by the core's own reset and
  // stays low until two ring edges after a ring reset ends, as the other
  // ring-side flags do. It is used there only as a synchronous clear.
  sync_cell #(.RESET_SYNC(1'b0)) u_core_reset_ring (
    .clk       (ring_clk),
    .reset_n   (core_reset_n),
    .test_mode (1'b0),
    .d         (ring_reset_n),
    .q         (core_reset_ring_n)
  );

  // The ring side's reset reaches the core as a data flag, a synchronous
  // clear there.
  sync_cell #(.RESET_SYNC(1'b0)) u_ring_reset_core (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .test_mode (1'b0),
    .d         (ring_reset_n),
    .q         (ring_reset_core_n)
  );

  // ------------------------------------------------------------------------
  // Slot timing
  // ------------------------------------------------------------------------

  logic       enable;
  logic [7:0] slot;
  logic       idle_slot;
  logic       slot_read;
  logic       initialized;
  logic [7:0] sweep_address;
  logic       active;
  logic       slot_valid;
  logic       slot_start;
  logic [7:0] slot_number;
  logic       slip;

  slot_timer u_slot_timer (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .frame_pulse   (up_frame),
    .enable        (enable),
    .slot          (slot),
    .idle_slot     (idle_slot),
    .slot_read     (slot_read),
    .initialized   (initialized),
    .sweep_address (sweep_address),
    .active        (active),
    .slot_valid    (slot_valid),
    .slot_start    (slot_start),
    .slot_number   (slot_number),
    .slip          (slip)
  );

  // ------------------------------------------------------------------------
  // Configuration ring, write FIFO and registers
  // ------------------------------------------------------------------------

  logic                  ready;
  logic                  push_ready;
  logic [7:0]            read_address;
  logic [31:0]           read_data;
  logic                  fifo_room;
  logic                  fifo_push;
  logic [WRITE_BITS-1:0] fifo_push_data;
  logic                  fifo_pop;
  logic                  head_valid;
  logic [WRITE_BITS-1:0] head_data;
  logic                  head_table;
  logic [7:0]            head_address;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  reject;
  logic [4:0]            frame_error;

  ring_slave #(.TERMS(TERMS)) u_ring_slave (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ready          (ready),
    .push_ready     (push_ready),
    .read_address   (read_address),
    .read_data      (read_data),
    .fifo_room      (fifo_room),
    .fifo_push      (fifo_push),
    .fifo_push_data (fifo_push_data)
  );

  config_fifo #(.WIDTH(WRITE_BITS)) u_fifo (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .scan_en           (scan_en),
    .push              (fifo_push),
    .push_data         (fifo_push_data),
    .room              (fifo_room),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .pop               (fifo_pop),
    .head_valid        (head_valid),
    .head_data         (head_data)
  );

  // One write is applied in each idle slot once initialization is over.
  assign fifo_pop     = idle_slot && head_valid && initialized;
  assign head_table   = head_data[WRITE_BITS-1];
  assign head_address = head_data[ENTRY_BITS +: 8];
  assign head_entry   = head_data[ENTRY_BITS-1:0];

  config_registers #(.TERMS(TERMS)) u_registers (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .write_valid       (fifo_pop && !head_table),
    .write_address     (head_address),
    .write_data        (head_entry[31:0]),
    .initialized       (initialized),
    .active            (active),
    .reject_pulse      (reject),
    .slip_pulse        (slip),
    .frame_error_pulse (frame_error),
    .enable            (enable),
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .pin_reset_ring_n  (pin_reset_ring_n),
    .ready             (ready),
    .push_ready        (push_ready),
    .read_address      (read_address),
    .read_data         (read_data)
  );

  // ------------------------------------------------------------------------
  // Schedule table
  // ------------------------------------------------------------------------

  logic [2:0]          shift;
  logic [8*TERMS-1:0]  offset;
  logic [3*TERMS-1:0]  source;
  logic [24*TERMS-1:0] weight;

  schedule_table #(.TERMS(TERMS)) u_schedule (
    .clk          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .slot_read      (slot_read),
    .initialized    (initialized),
    .sweep_address  (sweep_address),
    .write_valid    (fifo_pop && head_table),
    .write_address  (head_address),
    .write_entry    (head_entry),
    .capture_enable (slot_valid),
    .shift          (shift),
    .offset         (offset),
    .source         (source),
    .weight         (weight)
  );

  // ------------------------------------------------------------------------
  // Address generator
  // ------------------------------------------------------------------------

  logic [4:0]         bank_read_enable;
  logic [39:0]        bank_address;
  logic [TERMS-1:0]   term_enable;
  logic [3*TERMS-1:0] term_select;

  address_generator #(.TERMS(TERMS)) u_address (
    .clk            (core_clk),
    .reset_n          (core_reset_n),
    .slot_valid       (slot_valid),
    .slot_number      (slot_number),
    .offset           (offset),
    .source           (source),
    .bank_read_enable (bank_read_enable),
    .bank_address     (bank_address),
    .term_enable      (term_enable),
    .term_select      (term_select),
    .reject           (reject)
  );

  // ------------------------------------------------------------------------
  // Uplink writers
  // ------------------------------------------------------------------------

  logic [4:0]        write_enable;
  logic [4:0][7:0]   write_address;
  logic [4:0][23:0]  write_sample;

  uplink_writer u_uplink0 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .uplink_i      (up0_i),
    .uplink_q      (up0_q),
    .uplink_valid  (up0_valid),
    .uplink_sof    (up0_sof),
    .sweep_address (sweep_address),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_sample  (write_sample[0]),
    .frame_error   (frame_error[0])
  );

  uplink_writer u_uplink1 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .uplink_i      (up1_i),
    .uplink_q      (up1_q),
    .uplink_valid  (up1_valid),
    .uplink_sof    (up1_sof),
    .sweep_address (sweep_address),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_sample  (write_sample[1]),
    .frame_error   (frame_error[1])
  );

  uplink_writer u_uplink2 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .uplink_i      (up2_i),
    .uplink_q      (up2_q),
    .uplink_valid  (up2_valid),
    .uplink_sof    (up2_sof),
    .sweep_address (sweep_address),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_sample  (write_sample[2]),
    .frame_error   (frame_error[2])
  );

  uplink_writer u_uplink3 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .uplink_i      (up3_i),
    .uplink_q      (up3_q),
    .uplink_valid  (up3_valid),
    .uplink_sof    (up3_sof),
    .sweep_address (sweep_address),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_sample  (write_sample[3]),
    .frame_error   (frame_error[3])
  );

  uplink_writer u_uplink4 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .uplink_i      (up4_i),
    .uplink_q      (up4_q),
    .uplink_valid  (up4_valid),
    .uplink_sof    (up4_sof),
    .sweep_address (sweep_address),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_sample  (write_sample[4]),
    .frame_error   (frame_error[4])
  );

  // ------------------------------------------------------------------------
  // Skew banks
  // ------------------------------------------------------------------------

  logic [119:0] read_sample;
  logic [4:0]   bypass_hit;
  logic [119:0] bypass_sample;

  skew_bank u_bank0 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_sample  (write_sample[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_address[8 * 0 +: 8]),
    .read_sample   (read_sample[24 * 0 +: 24]),
    .bypass_hit    (bypass_hit[0]),
    .bypass_sample (bypass_sample[24 * 0 +: 24])
  );

  skew_bank u_bank1 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_sample  (write_sample[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_address[8 * 1 +: 8]),
    .read_sample   (read_sample[24 * 1 +: 24]),
    .bypass_hit    (bypass_hit[1]),
    .bypass_sample (bypass_sample[24 * 1 +: 24])
  );

  skew_bank u_bank2 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_sample  (write_sample[2]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_address[8 * 2 +: 8]),
    .read_sample   (read_sample[24 * 2 +: 24]),
    .bypass_hit    (bypass_hit[2]),
    .bypass_sample (bypass_sample[24 * 2 +: 24])
  );

  skew_bank u_bank3 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_sample  (write_sample[3]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_address[8 * 3 +: 8]),
    .read_sample   (read_sample[24 * 3 +: 24]),
    .bypass_hit    (bypass_hit[3]),
    .bypass_sample (bypass_sample[24 * 3 +: 24])
  );

  skew_bank u_bank4 (
    .clk         (core_clk),
    .reset_n       (core_reset_n),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_sample  (write_sample[4]),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_address[8 * 4 +: 8]),
    .read_sample   (read_sample[24 * 4 +: 24]),
    .bypass_hit    (bypass_hit[4]),
    .bypass_sample (bypass_sample[24 * 4 +: 24])
  );

  // ------------------------------------------------------------------------
  // Crossbar
  // ------------------------------------------------------------------------

  logic [24*TERMS-1:0] term_sample;

  bank_crossbar #(.TERMS(TERMS)) u_crossbar (
    .read_sample   (read_sample),
    .bypass_hit    (bypass_hit),
    .bypass_sample (bypass_sample),
    .term_select   (term_select),
    .term_sample   (term_sample)
  );

  // ------------------------------------------------------------------------
  // Complex multipliers
  // ------------------------------------------------------------------------

  logic [25*TERMS-1:0] product_i;
  logic [25*TERMS-1:0] product_q;
  logic [TERMS-1:0]    product_enable;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    complex_multiplier u_multiplier (
      .clk          (core_clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .weight         (weight[24 * k +: 24]),
      .sample         (term_sample[24 * k +: 24]),
      .enable         (term_enable[k]),
      .product_i      (product_i[25 * k +: 25]),
      .product_q      (product_q[25 * k +: 25]),
      .product_enable (product_enable[k])
    );
  end

  // ------------------------------------------------------------------------
  // Adder tree and output stage
  // ------------------------------------------------------------------------

  logic [SUM_BITS-1:0] sum_i;
  logic [SUM_BITS-1:0] sum_q;

  adder_tree #(.TERMS(TERMS)) u_adder_tree (
    .clk          (core_clk),
    .reset_n        (core_reset_n),
    .product_i      (product_i),
    .product_q      (product_q),
    .product_enable (product_enable),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  output_stage #(.TERMS(TERMS)) u_output (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_start (slot_start),
    .shift      (shift),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .dn_i       (dn_i),
    .dn_q       (dn_q),
    .dn_valid   (dn_valid),
    .dn_sof     (dn_sof)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // Chains are stitched after placement.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'h00;

endmodule
