// Oise-MPR top body, shared by both engines

  // clocks and resets
  logic                  core_clk;
  logic                  pix_clk_root;
  logic [PARTITIONS-1:0] part_clk;
  logic                  core_rst_n;
  logic                  pix_rst_n_sync;
  logic                  axi_rst_n_sync;
  logic                  axi_rst_n_early;
  logic                  part_scan_en;
  logic                  top_scan_en;
  logic [7:0]            part_scan_in [PARTITIONS];

  mpr_clock_reset u_clock_reset (
    .clk(clk),
    .pix_clk(pix_clk),
    .scan_clk_top(scan_clk_top),
    .scan_clk_p({scan_clk_p3, scan_clk_p2, scan_clk_p1, scan_clk_p0}),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .pix_rst_n(pix_rst_n),
    .axi_rst_n(axi_rst_n),
    .core_clk(core_clk),
    .pix_clk_root(pix_clk_root),
    .part_clk(part_clk),
    .core_rst_n(core_rst_n),
    .pix_rst_n_sync(pix_rst_n_sync),
    .axi_rst_n_sync(axi_rst_n_sync),
    .axi_rst_n_early(axi_rst_n_early),
    .part_scan_en(part_scan_en),
    .top_scan_en(top_scan_en)
  );

  // Keep one pipelined copy of the core reset per partition, so that each leaves from its own trunk register.
  logic [PARTITIONS-1:0] part_reset_stage1;
  logic [PARTITIONS-1:0] part_rst_n;

  always_ff @(posedge core_clk) begin
    part_reset_stage1 <= {PARTITIONS{core_rst_n}};
    part_rst_n <= part_reset_stage1;
  end

  // command decoder
  logic                  reg_wr_valid;
  logic [7:0]            reg_wr_addr;
  logic [31:0]           reg_wr_data;
  logic                  start_valid;
  logic                  start_ready;
  logic                  clear_error;
  logic                  cmd_error;
  logic                  cmd_error_taken;

  mpr_cmd_decoder #(
    .PARITY(PARITY)
  ) u_cmd_decoder (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .s_cmd_tdata(s_cmd_tdata),
    .s_cmd_tvalid(s_cmd_tvalid),
    .s_cmd_tready(s_cmd_tready),
    .s_cmd_tlast(s_cmd_tlast),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .clear_error(clear_error),
    .cmd_error(cmd_error),
    .cmd_error_taken(cmd_error_taken)
  );

  // plane setup
  logic                    parts_done;
  logic [PARTITIONS-1:0]   part_cfg_valid;
  logic [CFG_ADDR_W-1:0]   part_cfg_addr;
  logic [31:0]             part_cfg_data;
  logic                    part_cfg_start;
  logic [AXI_ADDR_W-1:9]   vol_base;
  logic [BRICK_AXIS_W-1:0] nbx;
  logic [BRICK_AXIS_W-1:0] nby;
  logic                    staging_invalidate;
  logic                    frame_start;
  logic [7:0]              frame_beats_per_row;
  logic [10:0]             frame_rows;
  logic                    plane_error;
  logic                    read_error;
  logic                    staging_error;
  logic [STAGING_SLOT_W-1:0] staging_error_slot;
  logic                    inject_start;
  logic                    inject_cancel;

  mpr_plane_setup #(
    .PARITY(PARITY)
  ) u_plane_setup (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .parts_done(parts_done),
    .part_cfg_valid(part_cfg_valid),
    .part_cfg_addr(part_cfg_addr),
    .part_cfg_data(part_cfg_data),
    .part_cfg_start(part_cfg_start),
    .vol_base(vol_base),
    .nbx(nbx),
    .nby(nby),
    .read_error(read_error),
    .fetch_abort(!axi_rst_n_sync),
    .staging_invalidate(staging_invalidate),
    .frame_start(frame_start),
    .frame_beats_per_row(frame_beats_per_row),
    .frame_rows(frame_rows),
    .plane_error(plane_error),
    .staging_error(staging_error),
    .inject_start(inject_start),
    .inject_cancel(inject_cancel)
  );

  // partition ports
  logic [PARTITIONS-1:0] miss_valid;
  logic [PARTITIONS-1:0] miss_ready;
  logic [BRICK_W-1:0]    miss_brick [PARTITIONS];
  logic [PARTITIONS-1:0] res_valid;
  logic [PARTITIONS-1:0] res_ready;
  logic [8*PARTITIONS-1:0] res_pixel;
  logic [PARTITIONS-1:0] res_eog;
  logic [PARTITIONS-1:0] res_eof;
  logic [PARTITIONS-1:0] evt_frame_done;
  logic [PARTITIONS-1:0] evt_error;
  logic [PARTITIONS-1:0] part_parity;
  logic [PARTITIONS-1:0] bank_errors;
  logic                  staging_errors;

  // fill bus
  logic                   fill_announce;
  logic [PARTITIONS-1:0]  fill_target;
  logic [BRICK_W-1:0]     fill_brick;
  logic                   fill_valid;
  logic [3:0]             fill_beat;
  logic                   fill_error;
  logic [FILL_DATA_W-1:0] fill_data;

  // memory system
  logic                      fetch_rst_n;
  logic                      fetch_valid;
  logic                      fetch_ready;
  logic [STAGING_SLOT_W-1:0] fetch_slot;
  logic [BRICK_W-1:0]        fetch_brick;
  logic [STAGING_SLOTS-1:0]  id_busy;
  logic [STAGING_SLOT_W-1:0] read_error_slot;
  logic                      beat_valid;
  logic                      beat_ready;
  logic [STAGING_SLOT_W-1:0] beat_slot;
  logic [3:0]                beat_number;
  logic [AXI_DATA_W-1:0]     beat_data;
  logic [1:0]                buffer_space_next;
  logic [1:0]                written_valid;
  logic [STAGING_SLOT_W-1:0] written_slot [2];
  logic [STAGING_SLOTS-1:0]  slot_ready;
  logic [STAGING_SLOTS-1:0]  slot_busy;
  logic                      take_valid;
  logic [STAGING_SLOT_W-1:0] take_slot;
  logic [PARTITIONS-1:0]     take_mask;
  logic [BRICK_W-1:0]        take_brick;
  logic                      take_error;
  logic                      done_valid;
  logic [PARTITIONS-1:0]     done_mask;
  logic                      staging_read_valid;
  logic [STAGING_SLOT_W-1:0] staging_read_slot;
  logic [3:0]                staging_read_beat;
  logic [FILL_DATA_W-1:0]    staging_read_data;
  logic [FILL_DATA_W/8-1:0]  staging_read_flags;
  logic [STAGING_SLOTS-1:0]  slot_failed;
  logic                      inject_valid;
  logic [STAGING_SLOT_W-1:0] inject_slot;

  assign fetch_rst_n = core_rst_n & axi_rst_n_sync;

  mpr_miss_arbiter #(
    .PARITY(PARITY)
  ) u_miss_arbiter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_brick(miss_brick),
    .staging_invalidate(staging_invalidate),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_slot(fetch_slot),
    .fetch_brick(fetch_brick),
    .fetch_abort(!axi_rst_n_sync),
    .id_busy(id_busy),
    .read_error(read_error),
    .read_error_slot(read_error_slot),
    .written_valid(written_valid),
    .written_slot(written_slot),
    .slot_ready(slot_ready),
    .slot_busy(slot_busy),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .take_mask(take_mask),
    .take_brick(take_brick),
    .take_error(take_error),
    .done_valid(done_valid),
    .done_mask(done_mask),
    .staging_error(staging_error),
    .staging_error_slot(staging_error_slot),
    .slot_failed(slot_failed),
    .inject_start(inject_start),
    .inject_cancel(inject_cancel),
    .inject_valid(inject_valid),
    .inject_slot(inject_slot)
  );

  mpr_axi_reader u_axi_reader (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n_sync),
    .axi_rst_n_early(axi_rst_n_early),
    .vol_base(vol_base),
    .nbx(nbx),
    .nby(nby),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_slot(fetch_slot),
    .fetch_brick(fetch_brick),
    .id_busy(id_busy),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_slot(beat_slot),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .buffer_space_next(buffer_space_next),
    .read_error(read_error),
    .read_error_slot(read_error_slot)
  );

  mpr_staging #(
    .PARITY(PARITY)
  ) u_staging (
    .clk(core_clk),
    .rst_n(fetch_rst_n),
    .scan_en(top_scan_en),
    .read_valid(staging_read_valid),
    .read_slot(staging_read_slot),
    .read_beat(staging_read_beat),
    .read_data(staging_read_data),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_slot(beat_slot),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .buffer_space_next(buffer_space_next),
    .written_valid(written_valid),
    .written_slot(written_slot),
    .inject_valid(inject_valid),
    .inject_slot(inject_slot),
    .read_flags(staging_read_flags)
  );

  mpr_fill_bus #(
    .PARITY(PARITY)
  ) u_fill_bus (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .slot_ready(slot_ready),
    .slot_busy(slot_busy),
    .take_valid(take_valid),
    .take_slot(take_slot),
    .take_mask(take_mask),
    .take_brick(take_brick),
    .take_error(take_error),
    .done_valid(done_valid),
    .done_mask(done_mask),
    .read_valid(staging_read_valid),
    .read_slot(staging_read_slot),
    .read_beat(staging_read_beat),
    .read_data(staging_read_data),
    .fill_announce(fill_announce),
    .fill_target(fill_target),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .read_flags(staging_read_flags),
    .slot_failed(slot_failed),
    .staging_error(staging_error),
    .staging_error_slot(staging_error_slot)
  );

  // partition scan lockups
  // A partition's first flops capture its scan clock several hundred picoseconds after the clock's edge
  // at the top, so each scan input waits in a latch on the partition's own clock branch.
  mpr_lockup u_scan_lockup0 (.clk(part_clk[0]), .d(scan_in_p0), .q(part_scan_in[0]));
  mpr_lockup u_scan_lockup1 (.clk(part_clk[1]), .d(scan_in_p1), .q(part_scan_in[1]));
  mpr_lockup u_scan_lockup2 (.clk(part_clk[2]), .d(scan_in_p2), .q(part_scan_in[2]));
  mpr_lockup u_scan_lockup3 (.clk(part_clk[3]), .d(scan_in_p3), .q(part_scan_in[3]));

  // partitions
  `MPR_PARTITION u_part0 (
    .clk(part_clk[0]),
    .rst_n(part_rst_n[0]),
    .cfg_valid(part_cfg_valid[0]),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .cfg_start(part_cfg_start),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_brick(miss_brick[0]),
    .fill_announce(fill_announce),
    .fill_target(fill_target[0]),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_pixel(res_pixel[8*0 +: 8]),
    .res_eog(res_eog[0]),
    .res_eof(res_eof[0]),
    .evt_frame_done(evt_frame_done[0]),
    .evt_error(evt_error[0]),
    .scan_en(part_scan_en),
    .scan_in(part_scan_in[0]),
    .scan_out(scan_out_p0)
    `MPR_PARTITION_PARITY(0)
  );

  `MPR_PARTITION u_part1 (
    .clk(part_clk[1]),
    .rst_n(part_rst_n[1]),
    .cfg_valid(part_cfg_valid[1]),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .cfg_start(part_cfg_start),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_brick(miss_brick[1]),
    .fill_announce(fill_announce),
    .fill_target(fill_target[1]),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_pixel(res_pixel[8*1 +: 8]),
    .res_eog(res_eog[1]),
    .res_eof(res_eof[1]),
    .evt_frame_done(evt_frame_done[1]),
    .evt_error(evt_error[1]),
    .scan_en(part_scan_en),
    .scan_in(part_scan_in[1]),
    .scan_out(scan_out_p1)
    `MPR_PARTITION_PARITY(1)
  );

  `MPR_PARTITION u_part2 (
    .clk(part_clk[2]),
    .rst_n(part_rst_n[2]),
    .cfg_valid(part_cfg_valid[2]),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .cfg_start(part_cfg_start),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_brick(miss_brick[2]),
    .fill_announce(fill_announce),
    .fill_target(fill_target[2]),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_pixel(res_pixel[8*2 +: 8]),
    .res_eog(res_eog[2]),
    .res_eof(res_eof[2]),
    .evt_frame_done(evt_frame_done[2]),
    .evt_error(evt_error[2]),
    .scan_en(part_scan_en),
    .scan_in(part_scan_in[2]),
    .scan_out(scan_out_p2)
    `MPR_PARTITION_PARITY(2)
  );

  `MPR_PARTITION u_part3 (
    .clk(part_clk[3]),
    .rst_n(part_rst_n[3]),
    .cfg_valid(part_cfg_valid[3]),
    .cfg_addr(part_cfg_addr),
    .cfg_data(part_cfg_data),
    .cfg_start(part_cfg_start),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_brick(miss_brick[3]),
    .fill_announce(fill_announce),
    .fill_target(fill_target[3]),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_pixel(res_pixel[8*3 +: 8]),
    .res_eog(res_eog[3]),
    .res_eof(res_eof[3]),
    .evt_frame_done(evt_frame_done[3]),
    .evt_error(evt_error[3]),
    .scan_en(part_scan_en),
    .scan_in(part_scan_in[3]),
    .scan_out(scan_out_p3)
    `MPR_PARTITION_PARITY(3)
  );

  // Register the parity errors for the fault collector
  if (PARITY) begin : g_parity_errors
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_errors <= '0;
        staging_errors <= 1'b0;
      end else begin
        bank_errors <= part_parity;
        staging_errors <= staging_error;
      end
    end
  end else begin : g_no_parity_errors
    assign part_parity = '0;
    assign bank_errors = '0;
    assign staging_errors = 1'b0;
  end

  // frame completion
  logic [PARTITIONS-1:0] part_done_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      part_done_seen <= '1;
    end else if (frame_start) begin
      part_done_seen <= '0;
    end else begin
      part_done_seen <= part_done_seen | evt_frame_done;
    end
  end

  assign parts_done = &part_done_seen;

  // The merge closes a frame when the last group of u_part3 leaves, which can come after the next frame has started
  // if the output stream is held back. Keep the closing frame's errors apart until then.
  logic frame_closing;
  logic frame_open;
  logic current_error;
  logic previous_error;
  logic previous_open;
  logic frame_error;
  logic frame_end;
  logic cmd_error_at_closing;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      previous_open <= 1'b0;
      current_error <= 1'b0;
      previous_error <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_open <= 1'b1;
        previous_open <= frame_open && !frame_closing;
        previous_error <= current_error || read_error || evt_error != '0 || part_parity != '0;
        current_error <= plane_error;
      end else begin
        if (frame_closing && !previous_open) begin
          frame_open <= 1'b0;
        end
        if (frame_closing) begin
          previous_open <= 1'b0;
        end
        current_error <= current_error || read_error || evt_error != '0 || part_parity != '0 || plane_error;
      end
    end
  end

  assign frame_error = (previous_open ? previous_error : current_error) || cmd_error;

  // Clear the command error only when it went out with a frame's last beat.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_error_at_closing <= 1'b0;
    end else begin
      cmd_error_at_closing <= frame_closing && cmd_error;
    end
  end

  assign cmd_error_taken = frame_end && cmd_error_at_closing;

  // output merge
  mpr_output_merge u_output_merge (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_pixel(res_pixel),
    .res_eog(res_eog),
    .res_eof(res_eof),
    .frame_start(frame_start),
    .frame_beats_per_row(frame_beats_per_row),
    .frame_error(frame_error),
    .frame_closing(frame_closing),
    .frame_end(frame_end),
    .pix_clk(pix_clk_root),
    .pix_rst_n(pix_rst_n_sync),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser)
  );

  // The top's chains are stitched by the flow. The row count and the clear pulse have no user here.
  logic unused_inputs;

  assign unused_inputs = ^{scan_in_top, frame_rows, clear_error};
  assign scan_out_top = '0;
