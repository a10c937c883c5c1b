// ==========================================================================
// config_fifo.sv : four-entry write FIFO from ring to core
// ==========================================================================

module config_fifo #(
  parameter int WIDTH = 1 + 8 + 35 * 4 + 3
) (
  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             core_reset_ring_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             ring_reset_core_n,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Each pointer is reset asynchronously by its own domain only, and cleared
  // synchronously while the other domain's reset flag is low, as is the head
  // valid flag. Both pointer synchronizers are one stage longer than the flag
  // synchronizers, so a pointer jump from the other side's reset arrives no
  // earlier than the flag that masks it.
  logic [2:0] write_gray;
  logic [2:0] read_gray;

  // --------------------------------------------------------------------------
  // Write side (ring_clk)
  // --------------------------------------------------------------------------

  logic [2:0] read_gray_sampled;
  logic [2:0] read_gray_ring;

  sync_cell #(
    .WIDTH      (3),
    .RESET_SYNC (1'b0)
  ) u_read_sync (
    .clk       (ring_clk),
    .reset_n   (ring_reset_n),
    .test_mode (1'b0),
    .d         (read_gray),
    .q         (read_gray_sampled)
  );

  // Third stage
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      read_gray_ring <= '0;
    end else begin
      read_gray_ring <= read_gray_sampled;
    end
  end

  // Write pointer
  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic [2:0] write_gray_next;

  assign write_binary      = {write_gray[2], write_gray[2] ^ write_gray[1], ^write_gray};
  assign write_binary_next = core_reset_ring_n ? write_binary + {2'b00, push} : 3'd0;
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_gray_next;
    end
  end

  // Room counts the write pushed in this cycle, so that the ring slave can
  // accept the next header while its previous write is still being pushed.
  assign room = core_reset_ring_n & (write_gray_next != (read_gray_ring ^ 3'b110));

  // Entry select, one-hot. A ring reset only clears its bits, so no gate
  // enable can rise for an instant on an entry that the core may be reading.
  logic [3:0] write_select;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      write_select <= '0;
    end else begin
      write_select <= 4'b0001 << write_binary_next[1:0];
    end
  end

  // Entries
  logic [WIDTH-1:0] entry [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // --------------------------------------------------------------------------
  // Read side (core_clk)
  // --------------------------------------------------------------------------

  logic [2:0] write_gray_sampled;
  logic [2:0] write_gray_core;

  sync_cell #(
    .WIDTH      (3),
    .RESET_SYNC (1'b0)
  ) u_write_sync (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .test_mode (1'b0),
    .d         (write_gray),
    .q         (write_gray_sampled)
  );

  // Third stage
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sampled;
    end
  end

  // Read pointer
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic [2:0] read_gray_next;

  assign read_binary      = {read_gray[2], read_gray[2] ^ read_gray[1], ^read_gray};
  assign read_binary_next = ring_reset_core_n ? read_binary + {2'b00, pop} : 3'd0;
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_gray_next;
    end
  end

  // Head register
  // The head loads the entry at the next read pointer and is valid only once
  // the synchronized write pointer has passed that entry, so a load from an
  // entry still being written is never used. The pop, not the load, frees the
  // entry, so the FIFO still holds four writes.
  logic       head_loaded;
  logic       head_enable;
  logic       head_clk;
  logic [1:0] head_index;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= ring_reset_core_n & (read_gray_next != write_gray_core);
    end
  end

  assign head_valid  = ring_reset_core_n & head_loaded;
  assign head_enable = pop | ~head_loaded;

  clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // The gate opens only on a pop or while the head is empty, so the entry to
  // load follows from registers alone and the pop stays off the wide select.
  assign head_index = read_binary[1:0] + {1'b0, head_loaded};

  always_ff @(posedge head_clk) begin
    head_data <= entry[head_index];
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  // No push into a full FIFO. The pointers are not compared while the core
  // side is held in reset.
  always @(posedge ring_clk) begin
    assert (!push || !core_reset_ring_n || write_gray != (read_gray_ring ^ 3'b110));
  end

  // No pop from an empty FIFO
  always @(posedge core_clk) begin
    assert (!pop || head_valid);
  end

endmodule
