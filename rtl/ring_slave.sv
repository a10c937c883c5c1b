// ==========================================================================
// ring_slave.sv : configuration ring slave, packet decode and forwarding
// ==========================================================================

module ring_slave #(
  parameter int TERMS = 4
) (
  input  logic                          ring_clk,
  input  logic                          ring_reset_n,
  input  logic                          scan_en,
  input  logic [15:0]                   ring_in_data,
  input  logic                          ring_in_valid,
  input  logic                          ring_in_sop,
  output logic [15:0]                   ring_out_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_sop,
  input  logic                          ready,
  input  logic                          push_ready,
  output logic [7:0]                    read_address,
  input  logic [31:0]                   read_data,
  input  logic                          fifo_room,
  output logic                          fifo_push,
  output logic [1+8+35*TERMS+3-1:0]     fifo_push_data
);

  localparam int ENTRY_BITS  = 35 * TERMS + 3;
  localparam int TABLE_WORDS = (ENTRY_BITS + 15) / 16;

  localparam logic [1:0] OP_REGISTER_WRITE = 2'd0;
  localparam logic [1:0] OP_REGISTER_READ  = 2'd1;
  localparam logic [1:0] OP_TABLE_WRITE    = 2'd2;

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic [2:0] hop;
  logic [1:0] opcode;
  logic       taken;
  logic       resend;

  assign hop    = ring_in_data[15:13];
  assign opcode = ring_in_data[12:11];
  assign taken  = ring_in_data[10];
  assign resend = ring_in_data[8];

  logic header;
  logic data_word;
  logic take;

  assign header    = ring_in_valid & ring_in_sop;
  assign data_word = ring_in_valid & ~ring_in_sop;
  assign take      = header & ~taken & (hop == 3'd0);

  // Accept rule
  logic is_write;
  logic is_read;
  logic refusing;
  logic write_accepted;
  logic accepted;
  logic granted;

  assign is_write       = (opcode == OP_REGISTER_WRITE) | (opcode == OP_TABLE_WRITE);
  assign is_read        = opcode == OP_REGISTER_READ;
  assign write_accepted = is_write & ready & fifo_room & (~refusing | resend);
  assign accepted       = write_accepted | (is_read & ready);

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  // Data words still expected from a taken packet, which count only once
  // it was accepted. A valid gap or a new header clears the count, which
  // discards a write that has not yet been pushed. A write whose last word
  // arrives after a taken reset has cleared the ready state is dropped as
  // well, so that it is not applied after the initialization that follows.
  logic [3:0] remaining;
  logic [3:0] packet_words;
  logic       reading;
  logic       busy;
  logic       last_word;

  assign packet_words = (opcode == OP_TABLE_WRITE) ? 4'(TABLE_WORDS) : 4'd2;
  assign busy         = (remaining != 4'd0) & granted;
  assign last_word    = data_word & (remaining == 4'd1) & granted;

  // Ready falls with core_rst_n at any time, so one register alone samples
  // the accept decision: the accepted bit of the leaving header. The packet
  // state and the refusal state read the decision back from it, and can
  // never disagree with what the master is told.
  logic taken_here;
  logic write_here;
  logic granted_held;
  logic refusing_held;

  assign granted  = taken_here ? ring_out_data[9] : granted_held;
  assign refusing = (taken_here & write_here) ? ~ring_out_data[9] : refusing_held;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      remaining     <= '0;
      reading       <= 1'b0;
      taken_here    <= 1'b0;
      write_here    <= 1'b0;
      granted_held  <= 1'b0;
      refusing_held <= 1'b0;
      fifo_push     <= 1'b0;
    end else begin
      if (take) begin
        remaining <= packet_words;
      end else if (data_word & busy) begin
        remaining <= remaining - 4'd1;
      end else begin
        remaining <= '0;
      end

      if (header) begin
        reading <= is_read;
      end

      taken_here    <= take;
      write_here    <= take & is_write;
      granted_held  <= granted;
      refusing_held <= refusing;

      fifo_push <= last_word & ~reading & push_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Packet assembly
  // --------------------------------------------------------------------------

  // The entry shifts in every data word, so a table entry ends right-aligned
  // and the unused top bits of its first word fall off. On a header the low
  // 32 bits load the read value instead, which a read then shifts out.
  logic                  entry_enable;
  logic                  entry_clk;
  logic [ENTRY_BITS-1:0] entry;

  assign entry_enable = ring_in_valid & (ring_in_sop | busy);

  clock_gate u_entry_gate (
    .clk       (ring_clk),
    .enable    (entry_enable),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[ENTRY_BITS-1:32] <= entry[ENTRY_BITS-17:16];
    if (header) begin
      entry[31:0] <= read_data;
    end else begin
      entry[31:0] <= {entry[15:0], ring_in_data};
    end
  end

  // Address and kind of the write
  logic       header_clk;
  logic [7:0] address;
  logic       is_table;

  clock_gate u_header_gate (
    .clk       (ring_clk),
    .enable    (header),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    address  <= ring_in_data[7:0];
    is_table <= opcode == OP_TABLE_WRITE;
  end

  // A register write leaves stale bits above bit 31, which the core ignores
  assign fifo_push_data = {is_table, address, entry};

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  assign read_address = ring_in_data[7:0];

  logic [15:0] header_out;
  logic [15:0] read_word;
  logic [15:0] word_out;

  assign read_word = entry[31:16];

  always_comb begin
    header_out = ring_in_data;
    if (hop == 3'd0) begin
      header_out[10] = 1'b1;
      header_out[9]  = accepted;
    end else begin
      header_out[15:13] = hop - 3'd1;
    end
  end

  always_comb begin
    if (header & ~taken) begin
      word_out = header_out;
    end else if (data_word & busy & reading) begin
      word_out = read_word;
    end else begin
      word_out = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
    end else begin
      ring_out_data  <= word_out;
      ring_out_valid <= ring_in_valid;
      ring_out_sop   <= ring_in_sop;
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    // Word count within the longest packet
    assert (remaining <= 4'(TABLE_WORDS));

    // Push only once the last word is in
    assert (!fifo_push || remaining == 4'd0);
  end

endmodule
