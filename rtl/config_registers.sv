// ==========================================================================
// config_registers.sv : control and status registers, ring-side status copy
// ==========================================================================

module config_registers #(
  parameter int TERMS = 4
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        ring_reset_core_n,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        initialized,
  input  logic        active,
  input  logic        reject_pulse,
  input  logic        slip_pulse,
  input  logic [4:0]  frame_error_pulse,
  output logic        enable,
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_ring_n,
  input  logic        pin_reset_ring_n,
  output logic        ready,
  output logic        push_ready,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  localparam logic [7:0] ADDRESS_CTRL    = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h01;
  localparam logic [7:0] ADDRESS_REJECTS = 8'h02;
  localparam logic [7:0] ADDRESS_CONFIG  = 8'h03;

  // --------------------------------------------------------------------------
  // Core registers (core_clk)
  // --------------------------------------------------------------------------

  // Write data above bit 7 has no register bit to land in
  logic [31:8] unused_write_data;
  logic        write_ctrl;
  logic        write_status;
  logic        write_rejects;

  assign unused_write_data = write_data[31:8];

  assign write_ctrl    = write_valid & (write_address == ADDRESS_CTRL);
  assign write_status  = write_valid & (write_address == ADDRESS_STATUS);
  assign write_rejects = write_valid & (write_address == ADDRESS_REJECTS);

  // A falling ring reset flag marks the FIFO as emptied
  logic ring_running;
  logic lost_event;

  assign lost_event = ring_running & ~ring_reset_core_n;

  // Status events win over a clear written in the same cycle
  logic [7:1] status_clear;
  logic       lost;
  logic       slip;
  logic [4:0] frame_error;

  assign status_clear = {7{write_status}} & write_data[7:1];

  // A reject in the cycle of a clearing write counts after the clear
  logic [15:0] rejects;
  logic [15:0] rejects_base;
  logic        reject_counted;

  assign rejects_base   = write_rejects ? 16'd0 : rejects;
  assign reject_counted = reject_pulse & ~(&rejects_base);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable       <= 1'b0;
      lost         <= 1'b0;
      slip         <= 1'b0;
      frame_error  <= '0;
      rejects      <= '0;
      ring_running <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= write_data[0];
      end

      lost         <= (lost & ~status_clear[1]) | lost_event;
      slip         <= (slip & ~status_clear[2]) | slip_pulse;
      frame_error  <= (frame_error & ~status_clear[7:3]) | frame_error_pulse;
      rejects      <= rejects_base + {15'd0, reject_counted};
      ring_running <= ring_reset_core_n;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot, core side
  // --------------------------------------------------------------------------

  // A new snapshot is taken whenever the ring side has acknowledged the last
  // one, and is held until the next acknowledge. The request is cleared while
  // the ring reset flag is low, so that the first copy after a ring reset is
  // taken afresh. The snapshot itself has no reset: a core reset must not
  // change it while the ring side may be copying it.
  localparam int SNAPSHOT_BITS = 26;

  logic                     request;
  logic                     acknowledge;
  logic                     acknowledge_core;
  logic                     take_snapshot;
  logic [SNAPSHOT_BITS-1:0] snapshot;

  sync_cell #(
    .RESET_SYNC (1'b0)
  ) u_acknowledge_sync (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .test_mode (1'b0),
    .d         (acknowledge),
    .q         (acknowledge_core)
  );

  assign take_snapshot = ring_reset_core_n & (acknowledge_core == request);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else if (!ring_reset_core_n) begin
      request <= 1'b0;
    end else if (take_snapshot) begin
      request <= ~request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_snapshot) begin
      snapshot <= {initialized, rejects, frame_error, slip, lost, active, enable};
    end
  end

  // --------------------------------------------------------------------------
  // Status copy, ring side
  // --------------------------------------------------------------------------

  // The copy and the ready state are cleared while the core reset flag is
  // low. Ready is also masked from the fall of either reset pin, so that a
  // header registered after the fall is refused.
  logic request_ring;
  logic capture;

  sync_cell #(
    .RESET_SYNC (1'b0)
  ) u_request_sync (
    .clk       (ring_clk),
    .reset_n   (ring_reset_n),
    .test_mode (1'b0),
    .d         (request),
    .q         (request_ring)
  );

  assign capture = core_reset_ring_n & (request_ring != acknowledge);

  logic        snapshot_initialized;
  logic        ready_held;
  logic [15:0] copy_rejects;
  logic [4:0]  copy_frame_error;
  logic        copy_slip;
  logic        copy_lost;
  logic        copy_active;
  logic        copy_enable;

  assign snapshot_initialized = snapshot[25];

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge      <= 1'b0;
      ready_held       <= 1'b0;
      copy_rejects     <= '0;
      copy_frame_error <= '0;
      copy_slip        <= 1'b0;
      copy_lost        <= 1'b0;
      copy_active      <= 1'b0;
      copy_enable      <= 1'b0;
    end else if (!core_reset_ring_n) begin
      acknowledge      <= 1'b0;
      ready_held       <= 1'b0;
      copy_rejects     <= '0;
      copy_frame_error <= '0;
      copy_slip        <= 1'b0;
      copy_lost        <= 1'b0;
      copy_active      <= 1'b0;
      copy_enable      <= 1'b0;
    end else if (capture) begin
      acknowledge      <= request_ring;
      ready_held       <= ready_held | snapshot_initialized;
      copy_rejects     <= snapshot[24:9];
      copy_frame_error <= snapshot[8:4];
      copy_slip        <= snapshot[3];
      copy_lost        <= snapshot[2];
      copy_active      <= snapshot[1];
      copy_enable      <= snapshot[0];
    end
  end

  // A write already accepted is pushed on the ready state of the resets
  // that were taken, so a pin pulse that neither domain takes loses nothing.
  assign ready      = ready_held & pin_reset_ring_n;
  assign push_ready = ready_held;

  // Register lookup
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_CTRL: begin
        read_data[0] = copy_enable;
      end
      ADDRESS_STATUS: begin
        read_data[7:0] = {copy_frame_error, copy_slip, copy_lost, copy_active};
      end
      ADDRESS_REJECTS: begin
        read_data[15:0] = copy_rejects;
      end
      ADDRESS_CONFIG: begin
        read_data[2:0] = 3'(TERMS);
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

endmodule
