// Reslicing partition body, shared by both engines

  // Pin inputs
  logic                              local_rst_n;
  logic                              cfg_valid_in;
  logic [CFG_ADDR_W-1:0]             cfg_addr_in;
  logic [COORD_W-1:0]                cfg_data_in;
  logic                              cfg_start_in;
  logic                              miss_ready_in;
  logic                              fill_announce_in;
  logic                              fill_target_in;
  logic [BRICK_W-1:0]                fill_brick_in;
  logic                              fill_valid_in;
  logic [$clog2(BRICK_BEATS)-1:0]    fill_beat_in;
  logic                              fill_error_in;
  logic [FILL_DATA_W-1:0]            fill_data_in;
  logic                              res_ready_in;
  logic                              fill_clk;

  // Configuration
  logic [2:0][COORD_W-1:0]           written_start;
  logic [2:0][COORD_W-1:0]           written_u;
  logic [2:0][COORD_W-1:0]           written_v;
  logic [2:0][COORD_W-1:0]           written_group_step;
  logic [2:0][COORD_W-1:0]           written_normal;
  logic [2:0][DIM_W-1:0]             written_dim;
  logic [5:0]                        written_groups;
  logic [10:0]                       written_rows;
  logic [4:0]                        written_depth;
  logic                              written_mode;
  logic                              written_blank;
  logic [2:0][COORD_W-1:0]           shadow_start;
  logic [2:0][COORD_W-1:0]           shadow_u;
  logic [2:0][COORD_W-1:0]           shadow_v;
  logic [2:0][COORD_W-1:0]           shadow_group_step;
  logic [2:0][COORD_W-1:0]           shadow_normal;
  logic [2:0][DIM_W-1:0]             shadow_dim;
  logic [5:0]                        shadow_groups;
  logic [10:0]                       shadow_rows;
  logic [4:0]                        shadow_depth;
  logic                              shadow_mode;
  logic                              shadow_blank;
  logic [2:0][COORD_W-1:0]           active_u;
  logic [2:0][COORD_W-1:0]           active_v;
  logic [2:0][COORD_W-1:0]           active_group_step;
  logic [2:0][COORD_W-1:0]           active_normal;
  logic [2:0][VOXEL_INDEX_W-1:0]     active_dim_last;
  logic [4:0]                        active_group_last;
  logic [9:0]                        active_row_last;
  logic [$clog2(MAX_SLAB)-1:0]       active_sample_last;
  logic [4:0]                        active_depth;
  logic                              active_mode;
  logic                              active_blank;

  // Stepper to tags
  logic                              sample_valid;
  logic [2:0][COORD_W-1:0]           sample_point;
  logic                              sample_pixel_end;
  logic                              sample_group_end;
  logic                              sample_frame_end;
  logic                              sample_bank;
  logic [7:0]                        sample_stamp;
  logic                              squash;
  logic                              squash_stall;
  logic                              can_allocate;
  logic                              hit_free;
  logic                              hit_busy;
  logic                              wake_free;
  logic                              wake_claim;
  logic                              fill_claim;

  // Tags to window
  logic                              lookup_valid;
  logic                              lookup_inside;
  logic                              lookup_hit;
  logic [SLOT_W-1:0]                 lookup_slot;
  logic [2:0][2:0]                   lookup_offset;
  logic [2:0][WEIGHT_W-1:0]          lookup_weight;
  logic                              lookup_pixel_end;
  logic                              lookup_group_end;
  logic                              lookup_frame_end;
  logic [7:0]                        lookup_stamp;
  logic                              tags_idle;

  // Window to cache
  logic                              read_valid;
  logic                              read_direct;
  logic                              read_inside;
  logic [5:0]                        read_tag;
  logic [SLOT_W-1:0]                 read_slot;
  logic [2:0][2:0]                   read_offset;
  logic [2:0][WEIGHT_W-1:0]          read_weight;

  // Fill path
  logic                              fill_start;
  logic [SLOT_W-1:0]                 fill_slot;
  logic                              fill_capture;
  logic                              fill_done;
  logic [SLOT_W-1:0]                 fill_done_slot;
  logic                              fill_done_error;

  // Parity checks
  logic                              inject_armed;
  logic [TAG_ENTRIES-1:0]            slot_epoch;
  logic                              check_error;
  logic [SLOT_W-1:0]                 check_slot;
  logic                              check_epoch;
  logic                              parity_report;
  logic                              parity_event;

  // Cache to interpolator
  logic                              voxel_valid;
  logic [5:0]                        voxel_tag;
  logic [63:0]                       voxel;
  logic [2:0][WEIGHT_W-1:0]          voxel_weight;
  logic                              sample_out_valid;
  logic [5:0]                        sample_out_tag;
  logic [7:0]                        sample_out;

  // Window to accumulator
  logic                              retire_valid;
  logic                              retire_ready;
  logic [7:0]                        retire_sample;
  logic                              retire_pixel_end;
  logic                              retire_group_end;
  logic                              retire_frame_end;
  logic                              entry_freed;
  logic                              pixel_valid;
  logic                              pixel_ready;
  logic [7:0]                        pixel;
  logic                              pixel_eog;
  logic                              pixel_eof;

  // Pin outputs
  logic                              miss_stream_valid;
  logic                              miss_stream_ready;
  logic [BRICK_W-1:0]                miss_stream_brick;
  logic                              miss_held;
  logic                              miss_offered;
  logic                              miss_retry;
  logic                              miss_skew;
  logic                              miss_accepted;
  logic                              miss_refused;
  logic                              pixel_taken;
  logic                              res_ready_late;
  logic                              frame_closing;
  logic                              unused_pins;

  // Hit latency check
  logic [7:0]                        cycle_count;
  logic [63:0]                       direct_read;
  logic [63:0][7:0]                  direct_stamp;
  logic [7:0]                        hit_latency;

  // Capture the pins
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    cfg_valid_in <= cfg_valid;
    cfg_addr_in <= cfg_addr;
    cfg_data_in <= cfg_data[COORD_W-1:0];
    cfg_start_in <= cfg_start;
    miss_ready_in <= miss_ready;
    fill_announce_in <= fill_announce;
    fill_target_in <= fill_target;
    fill_brick_in <= fill_brick;
    fill_valid_in <= fill_valid;
    fill_beat_in <= fill_beat;
    fill_error_in <= fill_error;
    res_ready_in <= res_ready;
  end

  // Capture fill data only in the cycles of a targeted broadcast
  mpr_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_capture),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_in <= fill_data;
  end

  // Bits 31 to 29 of a coordinate and the scan pins have no function in the RTL
  assign unused_pins = ^{cfg_data[31:COORD_W], scan_in};
  assign scan_out = 8'd0;

  // Merge this cycle's write into the written set.
  // The active set loads from the merged value, so a write in the cycle of cfg_start joins that frame.
  always_comb begin
    written_start = shadow_start;
    written_u = shadow_u;
    written_v = shadow_v;
    written_group_step = shadow_group_step;
    written_normal = shadow_normal;
    written_dim = shadow_dim;
    written_groups = shadow_groups;
    written_rows = shadow_rows;
    written_depth = shadow_depth;
    written_mode = shadow_mode;
    written_blank = shadow_blank;
    if (cfg_valid_in) begin
      case (cfg_addr_in)
        CFG_START_X: written_start[0] = cfg_data_in;
        CFG_START_Y: written_start[1] = cfg_data_in;
        CFG_START_Z: written_start[2] = cfg_data_in;
        CFG_U_X: written_u[0] = cfg_data_in;
        CFG_U_Y: written_u[1] = cfg_data_in;
        CFG_U_Z: written_u[2] = cfg_data_in;
        CFG_V_X: written_v[0] = cfg_data_in;
        CFG_V_Y: written_v[1] = cfg_data_in;
        CFG_V_Z: written_v[2] = cfg_data_in;
        CFG_GROUP_STEP_X: written_group_step[0] = cfg_data_in;
        CFG_GROUP_STEP_Y: written_group_step[1] = cfg_data_in;
        CFG_GROUP_STEP_Z: written_group_step[2] = cfg_data_in;
        CFG_N_X: written_normal[0] = cfg_data_in;
        CFG_N_Y: written_normal[1] = cfg_data_in;
        CFG_N_Z: written_normal[2] = cfg_data_in;
        CFG_DIM_X: written_dim[0] = cfg_data_in[DIM_W-1:0];
        CFG_DIM_Y: written_dim[1] = cfg_data_in[DIM_W-1:0];
        CFG_DIM_Z: written_dim[2] = cfg_data_in[DIM_W-1:0];
        CFG_GROUPS: written_groups = cfg_data_in[5:0];
        CFG_ROWS: written_rows = cfg_data_in[10:0];
        CFG_SLAB: begin
          written_depth = cfg_data_in[4:0];
          written_mode = cfg_data_in[8];
          written_blank = cfg_data_in[9];
        end
        default: begin
        end
      endcase
    end
  end

  // Hold the written set
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      shadow_start <= '0;
      shadow_u <= '0;
      shadow_v <= '0;
      shadow_group_step <= '0;
      shadow_normal <= '0;
      shadow_dim <= '0;
      shadow_groups <= '0;
      shadow_rows <= '0;
      shadow_depth <= '0;
      shadow_mode <= 1'b0;
      shadow_blank <= 1'b0;
    end else begin
      shadow_start <= written_start;
      shadow_u <= written_u;
      shadow_v <= written_v;
      shadow_group_step <= written_group_step;
      shadow_normal <= written_normal;
      shadow_dim <= written_dim;
      shadow_groups <= written_groups;
      shadow_rows <= written_rows;
      shadow_depth <= written_depth;
      shadow_mode <= written_mode;
      shadow_blank <= written_blank;
    end
  end

  // Apply the written set at frame start
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      active_u <= '0;
      active_v <= '0;
      active_group_step <= '0;
      active_normal <= '0;
      active_dim_last <= '0;
      active_group_last <= '0;
      active_row_last <= '0;
      active_sample_last <= '0;
      active_depth <= '0;
      active_mode <= 1'b0;
      active_blank <= 1'b0;
    end else if (cfg_start_in) begin
      active_u <= written_u;
      active_v <= written_v;
      active_group_step <= written_group_step;
      active_normal <= written_normal;
      for (int axis = 0; axis < 3; axis++) begin
        active_dim_last[axis] <= VOXEL_INDEX_W'(written_dim[axis] - DIM_W'(1));
      end
      active_group_last <= 5'(written_groups - 6'd1);
      active_row_last <= 10'(written_rows - 11'd1);
      active_sample_last <= $clog2(MAX_SLAB)'(written_depth - 5'd1);
      active_depth <= written_depth;
      active_mode <= written_mode;
      active_blank <= written_blank;
    end
  end

  // Walk the plane, stamping each sample with the cycle in which it leaves the stepper
  mpr_plane_stepper #(
    .REORDER_DEPTH(REORDER_DEPTH)
  ) u_stepper (
    .clk(clk),
    .rst_n(local_rst_n),
    .frame_start(cfg_start_in),
    .start_point(written_start),
    .u_step(active_u),
    .v_step(active_v),
    .group_step(active_group_step),
    .normal_step(active_normal),
    .group_last(active_group_last),
    .row_last(active_row_last),
    .sample_last(active_sample_last),
    .bank_free(hit_free),
    .bank_busy(hit_busy),
    .can_allocate(can_allocate),
    .squash(squash),
    .squash_stall(squash_stall),
    .commit(lookup_valid),
    .entry_freed(entry_freed),
    .stamp(cycle_count + 8'd1),
    .sample_valid(sample_valid),
    .sample_point(sample_point),
    .sample_pixel_end(sample_pixel_end),
    .sample_group_end(sample_group_end),
    .sample_frame_end(sample_frame_end),
    .sample_bank(sample_bank),
    .sample_stamp(sample_stamp)
  );

  // Reserve bank cycles
  assign fill_claim = fill_announce_in && fill_target_in;

  mpr_bank_schedule u_schedule (
    .clk(clk),
    .rst_n(local_rst_n),
    .fill_claim(fill_claim),
    .wake_claim(wake_claim),
    .hit_free(hit_free),
    .hit_busy(hit_busy),
    .wake_free(wake_free)
  );

  // Look up the brick tags
  mpr_brick_tags #(
    .PARITY(PARITY)
  ) u_tags (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .frame_start(cfg_start_in),
    .blank(active_blank),
    .dim_last(active_dim_last),
    .sample_valid(sample_valid),
    .sample_point(sample_point),
    .sample_pixel_end(sample_pixel_end),
    .sample_group_end(sample_group_end),
    .sample_frame_end(sample_frame_end),
    .sample_bank(sample_bank),
    .sample_stamp(sample_stamp),
    .squash(squash),
    .squash_stall(squash_stall),
    .can_allocate(can_allocate),
    .lookup_valid(lookup_valid),
    .lookup_inside(lookup_inside),
    .lookup_hit(lookup_hit),
    .lookup_slot(lookup_slot),
    .lookup_offset(lookup_offset),
    .lookup_weight(lookup_weight),
    .lookup_pixel_end(lookup_pixel_end),
    .lookup_group_end(lookup_group_end),
    .lookup_frame_end(lookup_frame_end),
    .lookup_stamp(lookup_stamp),
    .release_valid(read_valid && read_inside),
    .release_slot(read_slot),
    .announce_valid(fill_claim),
    .announce_brick(fill_brick_in),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .miss_valid(miss_stream_valid),
    .miss_ready(miss_stream_ready),
    .miss_brick(miss_stream_brick),
    .idle(tags_idle),
    .check_error(check_error),
    .check_slot(check_slot),
    .check_epoch(check_epoch),
    .slot_epoch(slot_epoch),
    .parity_report(parity_report)
  );

  // Reorder the samples
  mpr_reorder_window #(
    .REORDER_DEPTH(REORDER_DEPTH)
  ) u_window (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .insert_valid(lookup_valid),
    .insert_inside(lookup_inside),
    .insert_hit(lookup_hit),
    .insert_slot(lookup_slot),
    .insert_offset(lookup_offset),
    .insert_weight(lookup_weight),
    .insert_pixel_end(lookup_pixel_end),
    .insert_group_end(lookup_group_end),
    .insert_frame_end(lookup_frame_end),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .wake_bank_free(wake_free),
    .wake_claim(wake_claim),
    .read_valid(read_valid),
    .read_direct(read_direct),
    .read_inside(read_inside),
    .read_tag(read_tag),
    .read_slot(read_slot),
    .read_offset(read_offset),
    .read_weight(read_weight),
    .result_valid(sample_out_valid),
    .result_tag(sample_out_tag),
    .result_sample(sample_out),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_sample(retire_sample),
    .retire_pixel_end(retire_pixel_end),
    .retire_group_end(retire_group_end),
    .retire_frame_end(retire_frame_end),
    .entry_freed(entry_freed)
  );

  // Read the banks
  `MPR_BRICK_CACHE u_cache (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_inside(read_inside),
    .read_tag(read_tag),
    .read_slot(read_slot),
    .read_offset(read_offset),
    .read_weight(read_weight),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_valid(fill_valid_in),
    .fill_beat(fill_beat_in),
    .fill_error(fill_error_in),
    .fill_data(fill_data_in),
    .fill_capture(fill_capture),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_done_error(fill_done_error),
    .voxel_valid(voxel_valid),
    .voxel_tag(voxel_tag),
    .voxel(voxel),
    .voxel_weight(voxel_weight),
    .inject(inject_armed),
    .slot_epoch(slot_epoch),
    .check_error(check_error),
    .check_slot(check_slot),
    .check_epoch(check_epoch)
  );

  // Interpolate
  mpr_trilinear u_trilinear (
    .clk(clk),
    .rst_n(local_rst_n),
    .in_valid(voxel_valid),
    .in_tag(voxel_tag),
    .in_voxel(voxel),
    .in_fx(voxel_weight[0]),
    .in_fy(voxel_weight[1]),
    .in_fz(voxel_weight[2]),
    .out_valid(sample_out_valid),
    .out_tag(sample_out_tag),
    .out_sample(sample_out)
  );

  // Accumulate the slab
  mpr_slab_accumulator u_accumulator (
    .clk(clk),
    .rst_n(local_rst_n),
    .depth(active_depth),
    .mode(active_mode),
    .in_valid(retire_valid),
    .in_ready(retire_ready),
    .in_sample(retire_sample),
    .in_last(retire_pixel_end),
    .in_eog(retire_group_end),
    .in_eof(retire_frame_end),
    .res_valid(pixel_valid),
    .res_ready(pixel_ready),
    .res_pixel(pixel),
    .res_eog(pixel_eog),
    .res_eof(pixel_eof)
  );

  // Both sides of the miss handshake are registered, so the outcome of an offer is known one cycle later.
  // An offer is therefore followed by an idle cycle, and a refused one is made again 2 or 3 cycles
  // later, in turn, so that a ready signal that toggles in step with the offers cannot lock them out.

  // Offer miss requests
  assign miss_accepted = miss_offered && miss_ready_in;
  assign miss_refused = miss_offered && !miss_ready_in;
  assign miss_stream_ready = !miss_valid && !miss_retry && (!miss_held || miss_accepted);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      miss_valid <= 1'b0;
      miss_offered <= 1'b0;
      miss_retry <= 1'b0;
      miss_skew <= 1'b0;
      miss_held <= 1'b0;
      miss_brick <= '0;
    end else begin
      miss_valid <= miss_retry || (miss_refused && !miss_skew) || (miss_stream_valid && miss_stream_ready);
      miss_offered <= miss_valid;
      miss_retry <= miss_refused && miss_skew;
      if (miss_refused) begin
        miss_skew <= !miss_skew;
      end
      miss_held <= (miss_held && !miss_accepted) || (miss_stream_valid && miss_stream_ready);
      if (miss_stream_valid && miss_stream_ready) begin
        miss_brick <= miss_stream_brick;
      end
    end
  end

  // Send pixels under the permission of res_ready two cycles earlier.
  // The pin register supplies the cycle between, so a pixel leaves the accumulator only when it can go out.
  assign pixel_ready = res_ready_in;
  assign pixel_taken = pixel_valid && res_ready_in;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      res_valid <= 1'b0;
      res_pixel <= 8'd0;
      res_eog <= 1'b0;
      res_eof <= 1'b0;
    end else begin
      res_valid <= pixel_taken;
      if (pixel_taken) begin
        res_pixel <= pixel;
        res_eog <= pixel_eog;
        res_eof <= pixel_eof;
      end
    end
  end

  // Report frame end and fill errors
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      frame_closing <= 1'b0;
      evt_frame_done <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      if (res_valid && res_eof) begin
        frame_closing <= 1'b1;
      end else if (tags_idle && !miss_held) begin
        frame_closing <= 1'b0;
      end
      evt_frame_done <= frame_closing && tags_idle && !miss_held;
      evt_error <= fill_done_error;
    end
  end

  // Inject bank parity errors and report bank errors
  // SLAB bit 10 arms the injection at frame start. It stays armed until a whole brick without fill_error has
  // been written, because an error brick is never checked.
  if (PARITY) begin : g_parity
    logic shadow_inject;
    logic written_inject;

    assign written_inject = cfg_valid_in && cfg_addr_in == CFG_SLAB ? cfg_data_in[10] : shadow_inject;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        shadow_inject <= 1'b0;
        inject_armed <= 1'b0;
        parity_event <= 1'b0;
      end else begin
        shadow_inject <= written_inject;
        if (cfg_start_in) begin
          inject_armed <= written_inject;
        end else if (fill_done && !fill_done_error) begin
          inject_armed <= 1'b0;
        end
        parity_event <= parity_report;
      end
    end
  end else begin : g_no_parity
    assign inject_armed = 1'b0;
    assign parity_event = 1'b0;
  end

  // Check the ready latency at the pins
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      res_ready_late <= 1'b0;
    end else begin
      res_ready_late <= res_ready_in;
    end
  end

  // Track the first reset for the checks
  // A random start can release the reset before it has been low, or pulse it for a cycle or two while
  // the top's own reset has not yet acted, and the checks below must not read the state that this leaves.
  // They start after the first reset of 4 cycles or more. These registers load nothing, so synthesis
  // drops them.
  logic [1:0] reset_cycles = 2'd0;
  logic       checked = 1'b0;

  always_ff @(posedge clk) begin
    if (local_rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked && local_rst_n && res_valid) begin
      assert (res_ready_late)
      else $error("res_valid without res_ready two cycles before");
    end
  end

  // Every read issued at insert must give its sample within 9 cycles of the sample's last emission.
  // The stamps exist for this check alone.
  assign hit_latency = cycle_count - direct_stamp[sample_out_tag];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cycle_count <= 8'd0;
      direct_read <= 64'd0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (read_valid) begin
        direct_read[read_tag] <= read_direct;
        direct_stamp[read_tag] <= lookup_stamp;
      end
      if (checked && sample_out_valid && direct_read[sample_out_tag]) begin
        assert (hit_latency <= 8'd9)
        else $error("hit took %0d cycles from emission to sample", hit_latency);
      end
    end
  end
