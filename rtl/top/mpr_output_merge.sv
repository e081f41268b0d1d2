// Output merge

module mpr_output_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  res_valid,
  output logic [3:0]  res_ready,
  input  logic [31:0] res_pixel,
  input  logic [3:0]  res_eog,
  input  logic [3:0]  res_eof,
  input  logic        frame_start,
  input  logic [7:0]  frame_beats_per_row,
  input  logic        frame_error,
  output logic        frame_closing,
  output logic        frame_end,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [63:0] m_out_tdata,
  output logic        m_out_tvalid,
  input  logic        m_out_tready,
  output logic        m_out_tlast,
  output logic [1:0]  m_out_tuser
);

  // A permission on res_ready brings its pixel two cycles later, so the count seen when a permission is
  // registered can still grow by four pixels: the one arriving now and one for each permission since.
  localparam int BUFFER_PIXELS = 16;
  localparam int ROUND_TRIP = 4;

  logic [63:0] head_pixels [4];
  logic [3:0]  head_whole;
  logic [3:0]  head_frame_last;
  logic [1:0]  turn;
  logic        turn_whole;
  logic        drain;
  logic        aborting;
  logic        fifo_ready;
  logic        peer_reset;

  // Buffer two groups per partition
  for (genvar part = 0; part < 4; part++) begin : g_buffer
    logic [1:0][63:0] group_pixels;
    logic [1:0]  group_frame_last;
    logic        write_slot;
    logic        read_slot;
    logic [2:0]  position;
    logic [1:0]  whole_groups;
    logic [4:0]  used_entries;
    logic        arriving;
    logic        group_arriving;
    logic        frame_arriving;
    logic        leaving;
    logic        frame_held;
    logic        frame_held_next;

    assign arriving = res_valid[part];
    assign group_arriving = arriving && res_eog[part];
    assign frame_arriving = group_arriving && res_eof[part];
    assign leaving = drain && turn == 2'(part);
    assign used_entries = {whole_groups, 3'd0} + 5'(position);

    assign head_pixels[part] = group_pixels[read_slot];
    assign head_whole[part] = whole_groups != 2'd0;
    assign head_frame_last[part] = group_frame_last[read_slot];

    // Write each pixel into its byte of the group by an explicit byte enable
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
        always_ff @(posedge clk) begin
          if (arriving && write_slot == 1'(slot) && position == 3'(byte_index)) begin
            group_pixels[slot][8*byte_index +: 8] <= res_pixel[8*part +: 8];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (group_arriving) begin
        group_frame_last[write_slot] <= res_eof[part];
      end
    end

    // Refuse the next frame until this one's last group has left
    // Without this a one-group frame could pass wholly into the buffer behind the last group of the frame
    // before, and a third frame could start while two are still open here.
    assign frame_held_next = frame_arriving || (frame_held && !(leaving && head_frame_last[part]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        position <= 3'd0;
        whole_groups <= 2'd0;
        frame_held <= 1'b0;
        res_ready[part] <= 1'b0;
      end else begin
        if (arriving) begin
          position <= group_arriving ? 3'd0 : position + 3'd1;
        end
        if (group_arriving) begin
          write_slot <= !write_slot;
        end
        if (leaving) begin
          read_slot <= !read_slot;
        end
        if (group_arriving && !leaving) begin
          whole_groups <= whole_groups + 2'd1;
        end else if (leaving && !group_arriving) begin
          whole_groups <= whole_groups - 2'd1;
        end
        frame_held <= frame_held_next;
        res_ready[part] <= used_entries <= 5'(BUFFER_PIXELS - ROUND_TRIP) && !frame_held_next;
      end
    end

    // Check the permission rule and the group length
    always_ff @(posedge clk) begin
      if (rst_n && arriving) begin
        assert (used_entries < 5'(BUFFER_PIXELS))
        else $error("partition %0d sent a pixel into a full merge buffer", part);
        assert (res_eog[part] == (position == 3'd7))
        else $error("partition %0d sent a group that is not 8 pixels long", part);
      end
    end
  end

  // Take the groups of the partitions in turn
  assign turn_whole = head_whole[turn];
  assign drain = turn_whole && (aborting || fifo_ready);

  // Keep the row length of each open frame
  // At most two frames are open here, so a slot is written at frame start and read until that frame's
  // last beat has left.
  logic [7:0] row_length [2];
  logic       start_slot;
  logic       drain_slot;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_length[start_slot] <= frame_beats_per_row;
    end
  end

  // Form the beat
  logic       first_beat;
  logic [7:0] row_left;
  logic       beat_row_last;
  logic       beat_frame_last;
  logic [1:0] beat_user;

  assign beat_frame_last = turn == 2'd3 && head_frame_last[3];
  assign beat_row_last = !first_beat && row_left == 8'd1;
  assign beat_user = {beat_frame_last && frame_error, first_beat};
  assign frame_closing = drain && beat_frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
      first_beat <= 1'b1;
      start_slot <= 1'b0;
      drain_slot <= 1'b0;
    end else begin
      if (drain) begin
        turn <= turn + 2'd1;
        first_beat <= beat_frame_last;
      end
      if (frame_start) begin
        start_slot <= !start_slot;
      end
      if (frame_closing) begin
        drain_slot <= !drain_slot;
      end
    end
  end

  // Count the beats left in the row
  // A row has at least four beats, so the first beat of a frame never ends a row.
  always_ff @(posedge clk) begin
    if (drain) begin
      if (first_beat) begin
        row_left <= row_length[drain_slot] - 8'd1;
      end else if (row_left == 8'd1) begin
        row_left <= row_length[drain_slot];
      end else begin
        row_left <= row_left - 8'd1;
      end
    end
  end

  // Abort the frames open during a pixel reset
  // Every frame that is open while the pixel side is in reset, or that starts then, is dropped up to its last beat.
  logic [1:0] frames_open;
  logic [1:0] frames_open_next;
  logic [1:0] frames_to_drop;

  assign aborting = frames_to_drop != 2'd0;

  always_comb begin
    frames_open_next = frames_open;
    if (frame_start && !frame_closing) begin
      frames_open_next = frames_open + 2'd1;
    end else if (frame_closing && !frame_start) begin
      frames_open_next = frames_open - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
      frames_to_drop <= 2'd0;
      frame_end <= 1'b0;
    end else begin
      frames_open <= frames_open_next;
      if (peer_reset) begin
        frames_to_drop <= frames_open_next;
      end else if (frame_closing && aborting) begin
        frames_to_drop <= frames_to_drop - 2'd1;
      end
      frame_end <= frame_closing && !aborting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && frame_start) begin
      assert (frames_open_next <= 2'd2)
      else $error("a third frame started while two were open in the merge");
    end
  end

  // Cross to the pixel clock
  mpr_async_fifo u_fifo (
    .write_clk(clk),
    .write_rst_n(rst_n),
    .write_valid(turn_whole && !aborting),
    .write_ready(fifo_ready),
    .write_data({beat_user, beat_row_last, head_pixels[turn]}),
    .write_peer_reset(peer_reset),
    .read_clk(pix_clk),
    .read_rst_n(pix_rst_n),
    .read_valid(m_out_tvalid),
    .read_ready(m_out_tready),
    .read_data({m_out_tuser, m_out_tlast, m_out_tdata})
  );

endmodule
