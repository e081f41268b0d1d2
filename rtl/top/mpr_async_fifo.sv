// Output clock-crossing FIFO

module mpr_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [66:0] write_data,
  output logic        write_peer_reset,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [66:0] read_data
);

  localparam int ADDR_W = 3;
  localparam int POINTER_W = ADDR_W + 1;
  localparam int DEPTH = 1 << ADDR_W;

  typedef logic [POINTER_W-1:0] pointer_t;

  function automatic pointer_t gray_to_binary(pointer_t gray);
    pointer_t binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int index = POINTER_W - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic pointer_t binary_to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [66:0] entries [DEPTH];
  pointer_t    write_gray;
  pointer_t    read_gray;
  pointer_t    write_gray_seen;
  pointer_t    read_gray_seen;

  // Pass the pointers across
  // These synchronizers have no reset, so that after a reset of either side they show only values that the pointer
  // really had.
  for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_pointer_sync
    mpr_sync u_write_pointer_sync (
      .clk(read_clk),
      .rst_n(1'b1),
      .d(write_gray[bit_index]),
      .q(write_gray_seen[bit_index])
    );

    mpr_sync u_read_pointer_sync (
      .clk(write_clk),
      .rst_n(1'b1),
      .d(read_gray[bit_index]),
      .q(read_gray_seen[bit_index])
    );
  end

  // Run the read side a cycle behind its reset
  // The offer register takes read_rst_n a cycle earlier than the rest of the read side, so read_valid comes
  // straight from a register and is low in exactly the cycles in which the read side is in reset.
  logic read_rst_n_late;

  always_ff @(posedge read_clk) begin
    read_rst_n_late <= read_rst_n;
  end

  // Register the write reset before it crosses
  // The core reset arrives as a decode of several flops, which can glitch into the pixel synchronizer, so only
  // this register may drive it. The write side itself still takes the reset without delay.
  logic write_rst_n_late;

  always_ff @(posedge write_clk) begin
    write_rst_n_late <= write_rst_n;
  end

  // Pass the resets across
  logic write_reset;
  logic read_reset;
  logic write_reset_sent;
  logic write_reset_seen;
  logic read_reset_seen;
  logic write_reset_acked;
  logic read_reset_acked;

  assign write_reset = !write_rst_n;
  assign write_reset_sent = !write_rst_n_late;
  assign read_reset = !read_rst_n_late;

  mpr_sync u_write_reset_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_reset_sent),
    .q(write_reset_seen)
  );

  mpr_sync u_read_reset_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_reset),
    .q(read_reset_seen)
  );

  // Stretch each flag by a cycle
  // A pointer bit can resolve one cycle later than the flag that crosses beside it, so every flag is stretched by a
  // cycle and the acknowledgement is taken from the stretched flag.
  logic write_reset_seen_late;
  logic read_reset_seen_late;
  logic write_reset_acked_late;
  logic read_reset_acked_late;
  logic write_peer_busy;
  logic read_peer_busy;
  logic write_hold;
  logic read_hold;

  always_ff @(posedge write_clk) begin
    read_reset_seen_late <= read_reset_seen;
    write_reset_acked_late <= write_reset_acked;
  end

  always_ff @(posedge read_clk) begin
    write_reset_seen_late <= write_reset_seen;
    read_reset_acked_late <= read_reset_acked;
  end

  mpr_sync u_write_reset_ack_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(write_reset_seen_late),
    .q(write_reset_acked)
  );

  mpr_sync u_read_reset_ack_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(read_reset_seen_late),
    .q(read_reset_acked)
  );

  // Hold each side while the other is in reset
  assign write_peer_busy = read_reset_seen || read_reset_seen_late;
  assign read_peer_busy = write_reset_seen || write_reset_seen_late;
  assign write_hold = write_reset || write_peer_busy || write_reset_acked || write_reset_acked_late;
  assign read_hold = read_reset || read_peer_busy || read_reset_acked || read_reset_acked_late;
  assign write_peer_reset = write_peer_busy;

  // Write a beat
  pointer_t write_binary;
  pointer_t write_gray_step;
  pointer_t write_gray_next;
  pointer_t read_gray_wrapped;
  logic     full;
  logic     write_fire;

  assign write_binary = gray_to_binary(write_gray);
  assign write_gray_step = binary_to_gray(write_binary + pointer_t'(1));
  assign write_ready = !write_hold && !full;
  assign write_fire = write_valid && write_ready;

  // Clear the pointer once the read side holds, and follow the read side through its reset
  always_comb begin
    write_gray_next = write_gray;
    if (write_reset) begin
      if (write_reset_acked) begin
        write_gray_next = '0;
      end
    end else if (write_peer_busy) begin
      write_gray_next = read_gray_seen;
    end else if (write_fire) begin
      write_gray_next = write_gray_step;
    end
  end

  always_ff @(posedge write_clk) begin
    write_gray <= write_gray_next;
  end

  // Register the full flag
  // The flag compares the write pointer after this cycle's write with the read pointer as seen now. Outside
  // the reset hold the read pointer only moves on, so the flag may clear a cycle late but never sets late,
  // and the hold ends only after both pointers have settled.
  assign read_gray_wrapped = {~read_gray_seen[POINTER_W-1:POINTER_W-2], read_gray_seen[POINTER_W-3:0]};

  always_ff @(posedge write_clk) begin
    full <= write_fire ? write_gray_step == read_gray_wrapped : write_gray == read_gray_wrapped;
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      assert (write_gray != read_gray_wrapped)
      else $error("a beat was written into a full output FIFO");
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      entries[write_binary[ADDR_W-1:0]] <= write_data;
    end
  end

  // Read a beat
  pointer_t read_binary;
  logic     empty;
  logic     read_fire;
  logic     offered;

  assign read_binary = gray_to_binary(read_gray);
  assign empty = read_gray == write_gray_seen;
  assign read_fire = !read_hold && !empty && (!offered || read_ready);

  // Clear the pointer once the write side holds, and follow the write side through its reset
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      if (read_reset_acked) begin
        read_gray <= '0;
      end
    end else if (read_peer_busy) begin
      read_gray <= write_gray_seen;
    end else if (read_fire) begin
      read_gray <= binary_to_gray(read_binary + pointer_t'(1));
    end
  end

  // Offer the beat
  // An offered beat stays through a write-side reset until it is taken. Only the read-side reset clears it.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      offered <= 1'b0;
    end else if (read_fire) begin
      offered <= 1'b1;
    end else if (read_ready) begin
      offered <= 1'b0;
    end
  end

  assign read_valid = offered;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_data <= '0;
    end else if (read_fire) begin
      read_data <= entries[read_binary[ADDR_W-1:0]];
    end
  end

endmodule
