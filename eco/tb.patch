diff --git a/tb/mpr_top_tb.sv b/tb/mpr_top_tb.sv
index c8cbfed..b09ecb8 100644
--- a/tb/mpr_top_tb.sv
+++ b/tb/mpr_top_tb.sv
@@ -28,6 +28,24 @@ module mpr_top_tb;
   localparam logic [7:0] REG_OUT_WIDTH = 8'h14;
   localparam logic [7:0] REG_OUT_HEIGHT = 8'h15;
   localparam logic [7:0] REG_SLAB = 8'h16;
+  localparam logic [7:0] REG_STAGING_CTRL = 8'h17;
+
+  // bits outside the listed fields
+  localparam logic [31:0] IGNORED_VOL_BASE_LO = 32'h0000_01FF;
+  localparam logic [31:0] IGNORED_VOL_BASE_HI = 32'hFFFF_FF00;
+  localparam logic [31:0] IGNORED_SIZE = 32'hFFFF_F800;
+  localparam logic [31:0] IGNORED_SLAB = 32'hFFFF_FEE0;
+  localparam logic [31:0] IGNORED_STAGING_CTRL = 32'hFFFF_FFFE;
+
+  // registers written before a keep frame
+  localparam int WRITE_NONE = 0;
+  localparam int WRITE_ALL = 1;
+  localparam int WRITE_PLANE = 2;
+
+  // staging at a frame start
+  localparam bit FRESH = 1'b0;
+  localparam bit KEPT = 1'b1;
+  localparam int STAGING_SLOTS = 32;
 
   // bench module modes
   localparam int READY_RANDOM = 0;
@@ -2096,6 +2114,810 @@ module mpr_top_tb;
     axi_reset_error_beats(volume);
   endtask
 
+  // Staging keep
+  // Each keep case states for every frame whether its start keeps the staged bricks (KEPT) or invalidates
+  // them (FRESH). The reference model gives the reads that follow from that, and the count of AR handshakes
+  // between one frame start and the next is held to them.
+  brick_set_t keep_staged;
+  bit keep_written = 1'b0;
+  int record_frame[$];
+  int record_lost[$];
+  int expected_reads[$];
+  int least_reads[$];
+  int frame_brick_counts[$];
+  bit frame_kept[$];
+  realtime start_times[$];
+  realtime end_times[$];
+  longint launch_reads[$];
+  int frames_reported = 0;
+  longint last_reads = 0;
+  real last_cycles = 0.0;
+
+  // Note the read count at each frame launch
+  // s_cmd_tready is low from the cycle after a START is taken until the cycle after plane setup takes it,
+  // so the first edge after a START with tready high again marks the launch. Every read of a frame falls
+  // between its launch and the next, because a frame launches only once every partition has finished the
+  // one before with no miss outstanding.
+  longint starts_seen = 0;
+  bit launch_waiting = 1'b0;
+
+  always @(posedge clk) begin
+    if (launch_waiting && s_cmd_tready === 1'b1) begin
+      launch_reads.push_back(u_axi.reads_accepted);
+      launch_waiting = 1'b0;
+    end
+    if (u_cmd.starts_accepted != starts_seen) begin
+      starts_seen = u_cmd.starts_accepted;
+      launch_waiting = 1'b1;
+    end
+  end
+
+  // note the time of each frame's last beat
+  always @(posedge pix_clk) begin
+    if (u_out.frames_done > end_times.size() && u_out.done_times.size() != 0) begin
+      end_times.push_back(u_out.done_times[u_out.done_times.size() - 1]);
+    end
+  end
+
+  // The host rewrites a volume in DRAM in place, between frames.
+  function automatic void rewrite_volume(int volume, logic [31:0] volume_seed);
+    volume_frames[volume].seed = volume_seed;
+    u_axi.volumes[volume].seed = volume_seed;
+  endfunction
+
+  // Move a plane to another volume of the same size.
+  function automatic frame_t on_volume(frame_t frame, int volume);
+    frame_t moved;
+    moved = frame;
+    moved.base = volume_frames[volume].base;
+    moved.seed = volume_frames[volume].seed;
+    moved.volume_kind = volume_frames[volume].volume_kind;
+    return moved;
+  endfunction
+
+  function automatic logic [31:0] volume_register(frame_t frame, logic [7:0] address);
+    case (address)
+      REG_VOL_BASE_LO: return {frame.base[31:9], 9'd0};
+      REG_VOL_BASE_HI: return {24'd0, frame.base[39:32]};
+      REG_VOL_DIM_X: return {21'd0, frame.dim_x};
+      REG_VOL_DIM_Y: return {21'd0, frame.dim_y};
+      default: return {21'd0, frame.dim_z};
+    endcase
+  endfunction
+
+  // Write a keep frame's registers. With ignored set, every bit outside the listed fields is written 1.
+  // The coordinate registers have none.
+  function automatic void push_keep_registers(frame_t frame, int writes, bit ignored);
+    logic [7:0] addresses[$];
+    logic [31:0] values[$];
+    logic [31:0] masks[$];
+    logic [7:0] volume_addresses[$];
+    logic [31:0] volume_masks[$];
+    addresses = '{REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z, REG_U_X, REG_U_Y, REG_U_Z, REG_V_X, REG_V_Y, REG_V_Z,
+                  REG_N_X, REG_N_Y, REG_N_Z, REG_OUT_WIDTH, REG_OUT_HEIGHT, REG_SLAB};
+    values = '{frame.origin_x, frame.origin_y, frame.origin_z, frame.u_x, frame.u_y, frame.u_z,
+               frame.v_x, frame.v_y, frame.v_z, frame.n_x, frame.n_y, frame.n_z,
+               {21'd0, frame.width}, {21'd0, frame.height}, slab_register(frame)};
+    masks = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
+              IGNORED_SIZE, IGNORED_SIZE, IGNORED_SLAB};
+    if (writes == WRITE_ALL) begin
+      volume_addresses = '{REG_VOL_BASE_LO, REG_VOL_BASE_HI, REG_VOL_DIM_X, REG_VOL_DIM_Y, REG_VOL_DIM_Z};
+      volume_masks = '{IGNORED_VOL_BASE_LO, IGNORED_VOL_BASE_HI, IGNORED_SIZE, IGNORED_SIZE, IGNORED_SIZE};
+      for (int index = 4; index >= 0; index--) begin
+        addresses.push_front(volume_addresses[index]);
+        values.push_front(volume_register(frame, volume_addresses[index]));
+        masks.push_front(volume_masks[index]);
+      end
+    end
+    if (ignored) begin
+      foreach (values[i]) begin
+        values[i] = values[i] | masks[i];
+      end
+    end
+    u_cmd.push_writes(addresses, values);
+  endfunction
+
+  function automatic void push_keep(logic [31:0] value);
+    push_one_write(REG_STAGING_CTRL, value);
+    keep_written = 1'b1;
+  endfunction
+
+  // send one WRITE beat with reserved payload bits set, which the decoder must refuse
+  function automatic void push_reserved_write(logic [7:0] address, logic [31:0] value);
+    u_cmd.push_beat(u_cmd.header(8'h01, 8'd1), 1'b0, KIND_HEADER);
+    u_cmd.push_beat(u_cmd.write_beat(address, value) | 64'h0000_0000_0000_0100, 1'b1, KIND_PAYLOAD);
+  endfunction
+
+  // list the bricks of a plane, in the order of their indices
+  function automatic void list_bricks(frame_t frame, ref logic [39:0] bricks[$]);
+    brick_set_t none;
+    brick_set_t reads;
+    void'(frame_reads(frame, 1'b0, none, reads));
+    bricks.delete();
+    foreach (reads[tag]) begin
+      bricks.push_back(brick_address(tag, frame));
+    end
+  endfunction
+
+  // Expected reads of a keep frame
+  // The reference model gives them exactly where the frame's bricks and the kept ones fit the 32 slots
+  // together. Beyond that a kept frame must still read every brick that the model names, and it saves at
+  // most one read for each slot.
+  function automatic void plan_reads(frame_t frame, bit kept);
+    brick_set_t reads;
+    bit exact;
+    int least;
+    exact = frame_reads(frame, kept, keep_staged, reads);
+    least = reads.num();
+    if (kept && expect_bricks - STAGING_SLOTS > least) begin
+      least = expect_bricks - STAGING_SLOTS;
+    end
+    record_frame.push_back(frames_started + 1);
+    record_lost.push_back(frames_lost);
+    expected_reads.push_back(exact ? reads.num() : -1);
+    least_reads.push_back(least);
+    frame_brick_counts.push_back(expect_bricks);
+    frame_kept.push_back(kept);
+  endfunction
+
+  // start a keep frame
+  task automatic keep_start(frame_t frame, int volume, int writes, bit kept, string label);
+    string notes;
+    longint offered;
+    if (writes != WRITE_NONE) begin
+      push_keep_registers(frame, writes, 1'b0);
+    end
+    expect_request = frame;
+    expect_requests++;
+    wait (expect_served == expect_requests);
+    plan_reads(frame, kept);
+    frame_volume.push_back(volume);
+    frames_started++;
+    u_cmd.push_start();
+    starts_pushed++;
+    offered = core_cycle;
+    while (u_cmd.starts_accepted < starts_pushed) begin
+      @(posedge clk);
+    end
+    start_times.push_back(u_cmd.last_start_time);
+    refresh_open_volumes();
+    notes = expect_rejected ? ", rejected plane" : "";
+    if (expect_marked) notes = {notes, ", tuser[1] expected"};
+    $display("[%0t] %s: frame %0d started (%0d x %0d, slab %0d %s, %0d bricks%s), staging %s, START taken after %0d cycles",
+             $realtime, test_name, frames_started, frame.width, frame.height, frame.depth,
+             frame.maximum ? "maximum" : "average", expect_bricks, notes, kept ? "kept" : "invalidated",
+             core_cycle - offered);
+    if (label.len() != 0) begin
+      $display("[%0t] %s: frame %0d is %s", $realtime, test_name, frames_started, label);
+    end
+  endtask
+
+  // Count the reads of each finished keep frame and hold them to the plan
+  function automatic void report_frames();
+    int number;
+    int done;
+    longint reads;
+    real cycles;
+    string plan;
+    while (frames_reported < record_frame.size()) begin
+      number = record_frame[frames_reported];
+      done = number - record_lost[frames_reported];
+      if (u_out.frames_done < done || end_times.size() < done || launch_reads.size() < number) begin
+        return;
+      end
+      if (number < launch_reads.size()) begin
+        reads = launch_reads[number] - launch_reads[number - 1];
+      end else begin
+        reads = u_axi.reads_accepted - launch_reads[number - 1];
+      end
+      cycles = (end_times[done - 1] - start_times[frames_reported]) / clk_period_ns;
+      plan = expected_reads[frames_reported] >= 0 ? $sformatf("%0d expected", expected_reads[frames_reported])
+             : $sformatf("at least %0d expected", least_reads[frames_reported]);
+      $display("[%0t] %s: frame %0d read %0d bricks (%s) for %0d distinct ones, %0.0f cycles from START to its last beat",
+               $realtime, test_name, number, reads, plan, frame_brick_counts[frames_reported], cycles);
+      if (expected_reads[frames_reported] >= 0 && reads != longint'(expected_reads[frames_reported])) begin
+        fail($sformatf("frame %0d read %0d bricks with staging %s, expected %0d", number, reads,
+                       frame_kept[frames_reported] ? "kept" : "invalidated", expected_reads[frames_reported]));
+      end
+      if (reads < longint'(least_reads[frames_reported])) begin
+        fail($sformatf("frame %0d read %0d bricks with staging %s, fewer than %0d", number, reads,
+                       frame_kept[frames_reported] ? "kept" : "invalidated", least_reads[frames_reported]));
+      end
+      last_reads = reads;
+      last_cycles = cycles;
+      frames_reported++;
+    end
+  endfunction
+
+  // wait for the output of the keep frames
+  task automatic keep_finish(int limit_cycles);
+    longint deadline;
+    deadline = core_cycle + longint'(limit_cycles);
+    while ((u_out.frames_done < frames_started - frames_lost || end_times.size() < frames_started - frames_lost)
+           && core_cycle < deadline) begin
+      @(posedge clk);
+    end
+    wait_frames_done(0);
+    report_frames();
+    if (frames_reported < record_frame.size()) begin
+      fail($sformatf("the reads of frame %0d could not be counted", record_frame[frames_reported]));
+    end
+  endtask
+
+  task automatic keep_frame(frame_t frame, int volume, int writes, bit kept, string label);
+    keep_start(frame, volume, writes, kept, label);
+    keep_finish(20000);
+  endtask
+
+  // Hold the output back, so that the frame just started is still running.
+  task automatic hold_output(int cycles);
+    u_out.ready_mode = READY_LOW;
+    wait_cycles(cycles);
+    if (u_out.frames_done == frames_started - frames_lost) fail("the frame ended before the writes that were to meet it");
+  endtask
+
+  // Pulse the core reset with a WRITE offered once the reset has taken effect, whose first beat must be
+  // taken in the first cycle after the reset.
+  task automatic keep_core_reset(logic [7:0] addresses[$], logic [31:0] values[$]);
+    fork
+      pulse_core_reset(10);
+      begin
+        wait_cycles(RESET_LAG + 2);
+        u_cmd.push_writes(addresses, values);
+      end
+    join
+    check_core_release(1'b1, 1'b0);
+    u_cmd.wait_idle();
+    keep_staged.delete();
+  endtask
+
+  // Release the interconnect reset and start a keep frame whose START is taken at exactly the first edge
+  // at which m_axi_rready shows ready again.
+  task automatic keep_release_axi_reset(frame_t frame, int volume, bit kept, string label);
+    command_gate = 1'b1;
+    wait_between_edges();
+    axi_rst_n <= 1'b1;
+    $display("[%0t] %s: axi_rst_n released", $realtime, test_name);
+    keep_start(frame, volume, WRITE_NONE, kept, label);
+    command_gate = 1'b0;
+    while (axi_window) begin
+      @(posedge clk);
+    end
+    release_edge("axi_rst_n", "m_axi_rready", axi_ready_edge);
+    if (axi_ready_edge >= 0 && u_cmd.last_start_time != axi_ready_time) begin
+      fail("the START was not taken in the first cycle after the interconnect reset");
+    end
+  endtask
+
+  // A small oblique plane whose bricks fit the staging slots, or the same plane moved in x
+  function automatic frame_t small_plane(int volume, real shift_x);
+    return make_plane(volume, 8.3 + shift_x, 6.1, 4.4, 0.55, 0.2, 0.1, -0.1, 0.9, 0.4, 0.3, 0.1, 0.2, 64, 4, 2, 1'b0);
+  endfunction
+
+  // repeat a frame with KEEP 1
+  task automatic run_keep_repeat();
+    int volume;
+    frame_t frame;
+    frame_t other;
+    set_watchdog(60000.0);
+    volume = add_volume(40'h05_5500_0000, 60, 50, 30, VOLUME_NOISE, 32'd59);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 90;
+    frame = small_plane(volume, 0.0);
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP 1");
+    if (expect_bricks < 8 || expect_bricks > STAGING_SLOTS / 2) begin
+      fail($sformatf("the small plane reads %0d bricks, not 8 to 16", expect_bricks));
+    end
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the same frame repeated");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the same frame a third time");
+
+    // review the same region in other ways
+    other = frame;
+    other.maximum = 1'b1;
+    keep_frame(other, volume, WRITE_PLANE, KEPT, "the same plane in maximum mode");
+    other = make_plane(volume, 12.3, 10.1, 6.4, 0.275, 0.1, 0.05, -0.05, 0.45, 0.2, 0.3, 0.1, 0.2, 64, 4, 4, 1'b0);
+    keep_frame(other, volume, WRITE_PLANE, KEPT, "a zoom into the same region, slab depth 4");
+    other = small_plane(volume, 7.0);
+    keep_frame(other, volume, WRITE_PLANE, KEPT, "the plane moved by a brick, reading only the new bricks");
+    keep_frame(other, volume, WRITE_NONE, KEPT, "the moved plane repeated");
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_PLANE, KEPT, "the first plane again, after KEEP 1 written again");
+  endtask
+
+  // the same frame pair with KEEP 0
+  task automatic run_keep_off();
+    int volume;
+    frame_t frame;
+    logic [7:0] addresses[$];
+    logic [31:0] values[$];
+    set_watchdog(60000.0);
+    volume = add_volume(40'h05_6600_0000, 60, 50, 30, VOLUME_NOISE, 32'd59);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 90;
+    frame = small_plane(volume, 0.0);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP at its reset value");
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "the same frame repeated");
+    push_keep(32'd0);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the frame with KEEP 0 written");
+    keep_frame(frame, volume, WRITE_PLANE, FRESH, "the frame with every register but the volume's written again");
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "the same frame repeated");
+
+    // The last value written before START counts.
+    addresses = '{REG_STAGING_CTRL, REG_OUT_HEIGHT, REG_STAGING_CTRL};
+    values = '{32'd1, {21'd0, frame.height}, 32'd0};
+    u_cmd.push_writes(addresses, values);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after KEEP 1 and then 0 in one packet");
+
+    // Switch KEEP on and off again.
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after KEEP 1");
+    push_keep(32'd0);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after KEEP 0 again");
+
+    // With KEEP 0 a volume rewritten in place between frames is read afresh.
+    rewrite_volume(volume, 32'd61);
+    frame = on_volume(frame, volume);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after the host rewrote the volume in DRAM");
+  endtask
+
+  // write the volume registers between KEEP frames
+  task automatic run_keep_volume();
+    int first;
+    int second;
+    int third;
+    frame_t frame;
+    frame_t moved;
+    logic [7:0] addresses[$];
+    logic [31:0] values[$];
+    set_watchdog(80000.0);
+    first = add_volume(40'h06_0000_0000, 60, 50, 30, VOLUME_NOISE, 32'd113);
+    second = add_volume(40'h06_0100_0000, 60, 50, 30, VOLUME_NOISE, 32'd127);
+    third = add_volume(40'h26_0100_0000, 60, 50, 30, VOLUME_NOISE, 32'd131);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 90;
+    frame = small_plane(first, 0.0);
+    push_keep(32'd1);
+    keep_frame(frame, first, WRITE_ALL, FRESH, "the first frame with KEEP 1");
+    keep_frame(frame, first, WRITE_NONE, KEPT, "the same frame repeated");
+
+    // The host writes VOL_BASE and then sends START with KEEP 1. The bricks of the old volume have the
+    // same indices and must not be served.
+    moved = on_volume(frame, second);
+    push_one_write(REG_VOL_BASE_LO, volume_register(moved, REG_VOL_BASE_LO));
+    keep_frame(moved, second, WRITE_NONE, FRESH, "on a new volume after VOL_BASE_LO alone was written");
+    keep_frame(moved, second, WRITE_NONE, KEPT, "repeated on the new volume");
+    moved = on_volume(frame, third);
+    push_one_write(REG_VOL_BASE_HI, volume_register(moved, REG_VOL_BASE_HI));
+    keep_frame(moved, third, WRITE_NONE, FRESH, "on a new volume after VOL_BASE_HI alone was written");
+    keep_frame(moved, third, WRITE_NONE, KEPT, "repeated on that volume");
+
+    // Writing a volume register with the value it holds also counts.
+    addresses = '{REG_VOL_BASE_LO, REG_VOL_BASE_HI, REG_VOL_DIM_X, REG_VOL_DIM_Y, REG_VOL_DIM_Z};
+    foreach (addresses[i]) begin
+      push_one_write(addresses[i], volume_register(moved, addresses[i]));
+      keep_frame(moved, third, WRITE_NONE, FRESH, $sformatf("after register 0x%h was written with its own value",
+                                                           addresses[i]));
+      keep_frame(moved, third, WRITE_NONE, KEPT, "repeated");
+    end
+
+    // Moving the base away and back before START counts too.
+    addresses = '{REG_VOL_BASE_LO, REG_VOL_BASE_LO};
+    values = '{volume_register(frame, REG_VOL_BASE_LO), volume_register(moved, REG_VOL_BASE_LO)};
+    u_cmd.push_writes(addresses, values);
+    keep_frame(moved, third, WRITE_NONE, FRESH, "after VOL_BASE_LO was moved and written back");
+
+    // The usual host rewrites every register before each frame.
+    push_keep(32'd1);
+    keep_frame(frame, first, WRITE_ALL, FRESH, "the first volume again, every register written");
+    keep_frame(frame, first, WRITE_PLANE, KEPT, "every register but the volume's written");
+  endtask
+
+  // an error response in a KEEP frame
+  task automatic run_keep_slverr();
+    int volume;
+    frame_t frame;
+    frame_t other;
+    logic [39:0] bricks[$];
+    logic [39:0] moved_bricks[$];
+    logic [39:0] added;
+    bit seen [logic [39:0]];
+    set_watchdog(80000.0);
+    volume = add_volume(40'h05_7700_0000, 60, 50, 30, VOLUME_NOISE, 32'd59);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 90;
+    frame = small_plane(volume, 0.0);
+    list_bricks(frame, bricks);
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP 1");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated with every brick kept");
+
+    // SLVERR on every beat of one brick
+    push_one_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    u_axi.add_error(bricks[1], 1, ERROR_ALL_BEATS, 2'd2);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "with SLVERR on every beat of one brick");
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after the error, which invalidates every slot");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated after a clean frame");
+
+    // DECERR on one beat
+    push_one_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    u_axi.add_error(bricks[bricks.size() / 2], 1, 9, 2'd3);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "with DECERR on beat 9 of one brick");
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after the error");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated after a clean frame");
+
+    // an error on a new brick of a frame that keeps the others
+    foreach (bricks[i]) begin
+      seen[bricks[i]] = 1'b1;
+    end
+    other = small_plane(volume, 7.0);
+    list_bricks(other, moved_bricks);
+    added = '0;
+    foreach (moved_bricks[i]) begin
+      if (!seen.exists(moved_bricks[i]) && added == '0) added = moved_bricks[i];
+    end
+    if (added == '0) begin
+      fail("the moved plane reads no new brick");
+      return;
+    end
+    u_axi.add_error(added, 1, 15, 2'd2);
+    keep_frame(other, volume, WRITE_PLANE, KEPT, "the moved plane with SLVERR on the last beat of a new brick");
+    keep_frame(other, volume, WRITE_NONE, FRESH, "the moved plane after the error");
+    keep_frame(other, volume, WRITE_NONE, KEPT, "the moved plane repeated");
+    if (u_axi.error_bursts != 3) fail($sformatf("%0d error bursts sent, expected 3", u_axi.error_bursts));
+  endtask
+
+  // interconnect and core resets between KEEP frames
+  task automatic run_keep_resets();
+    int volume;
+    int reset_volume;
+    frame_t frame;
+    frame_t frame_reset;
+    logic [39:0] bricks[$];
+    logic [39:0] abandoned[$];
+    logic [7:0] addresses[$];
+    logic [31:0] values[$];
+    longint deadline;
+    longint reads_before;
+    int quiet;
+    int marked;
+    set_watchdog(90000.0);
+    volume = add_volume(40'h0C_4000_0000, 60, 50, 30, VOLUME_NOISE, 32'd107);
+    reset_volume = add_volume(40'h00_0000_0000, 1, 1, 1, VOLUME_NOISE, 32'd79);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 60;
+    frame = small_plane(volume, 0.0);
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP 1");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated");
+
+    // interconnect reset between frames, no read outstanding
+    wait_cycles(50);
+    assert_axi_reset();
+    wait_cycles(30);
+    keep_release_axi_reset(frame, volume, FRESH, "started in the first cycle after axi_rst_n, no read was outstanding");
+    keep_finish(20000);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated after the frame that read afresh");
+
+    // interconnect reset in a kept frame, which reads nothing
+    keep_start(frame, volume, WRITE_NONE, KEPT, "repeated again, to meet axi_rst_n");
+    hold_output(200);
+    assert_axi_reset();
+    wait_cycles(30);
+    keep_release_axi_reset(frame, volume, FRESH, "queued in the first cycle after axi_rst_n, behind the kept frame");
+    u_out.ready_mode = READY_HIGH;
+    keep_finish(20000);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated");
+
+    // Interconnect reset with a slow read outstanding. The output is held back, so the partitions stop
+    // once their windows fill, and AR is blocked before the reset. A partition can still have started a
+    // read that the ports do not show, which the reset ends as an error brick, so the pixels of every read
+    // outstanding, offered or not yet made are left unchecked, as in the axi_reset run, and the cut
+    // frame's reads are held only to those taken before the reset.
+    list_bricks(frame, bricks);
+    u_axi.set_slow(bricks[bricks.size() / 2], 4000);
+    push_one_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    reads_before = u_axi.reads_accepted;
+    marked = u_out.frames_with_error;
+    u_axi.forget_reads();
+    u_out.ready_mode = READY_LOW;
+    keep_start(frame, volume, WRITE_NONE, FRESH, "to meet axi_rst_n with a slow read outstanding");
+    deadline = core_cycle + 3000;
+    quiet = 0;
+    while (quiet < 100 && core_cycle < deadline) begin
+      @(posedge clk);
+      quiet = (u_axi.outstanding() == 1 && u_axi.beats_of(bricks[bricks.size() / 2]) == 0
+               && m_axi_arvalid !== 1'b1) ? quiet + 1 : 0;
+    end
+    if (core_cycle >= deadline) begin
+      fail("could not set up the interconnect reset with a slow read outstanding");
+      return;
+    end
+    u_axi.ar_block = 1'b1;
+    wait_cycles(2);
+    u_axi.outstanding_addresses(abandoned);
+    if (m_axi_arvalid === 1'b1) abandoned.push_back(m_axi_araddr);
+    $display("[%0t] %s: %0d reads of the frame taken, %0d outstanding or offered", $realtime, test_name,
+             u_axi.reads_accepted - reads_before, abandoned.size());
+    relax_frame(frames_started, frame, abandoned, 1'b0, 1 << 20);
+    cut_frame = frame;
+    cut_bricks = abandoned;
+    cut_number = frames_started;
+    least_reads[least_reads.size() - 1] = int'(u_axi.reads_accepted - reads_before);
+    expected_reads[expected_reads.size() - 1] = -1;
+    u_axi.clear_slow();
+    assert_axi_reset();
+    wait_cycles(30);
+    u_axi.ar_block = 1'b0;
+    keep_release_axi_reset(frame, volume, FRESH, "queued in the first cycle after axi_rst_n, behind the cut frame");
+    u_out.ready_mode = READY_HIGH;
+    keep_finish(20000);
+    if (u_out.frames_with_error != marked + 1) begin
+      fail($sformatf("%0d frames with tuser[1] in this case, expected only the frame cut by axi_rst_n",
+                     u_out.frames_with_error - marked));
+    end
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated");
+
+    // Core reset between frames on the reset values of the volume registers. Only a WRITE of KEEP 1 and
+    // of SLAB follows the reset, so the volume registers are not written and only the reset can make
+    // the frame read its brick.
+    frame_reset = volume_frames[reset_volume];
+    addresses = '{REG_STAGING_CTRL, REG_VOL_BASE_LO, REG_VOL_BASE_HI, REG_VOL_DIM_X, REG_VOL_DIM_Y, REG_VOL_DIM_Z,
+                  REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z, REG_U_X, REG_U_Y, REG_U_Z, REG_V_X, REG_V_Y, REG_V_Z,
+                  REG_N_X, REG_N_Y, REG_N_Z, REG_OUT_WIDTH, REG_OUT_HEIGHT, REG_SLAB};
+    values = '{32'd1, 32'd0, 32'd0, 32'd1, 32'd1, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
+               32'd0, 32'd0, 32'd0, 32'd0, 32'd32, 32'd1, 32'd1};
+    u_cmd.push_writes(addresses, values);
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, FRESH, "on the reset values, KEEP 1");
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, KEPT, "repeated");
+    addresses = '{REG_STAGING_CTRL, REG_SLAB};
+    values = '{32'd1, 32'd1};
+    keep_core_reset(addresses, values);
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, FRESH, "the first frame after the core reset, KEEP 1");
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, KEPT, "repeated");
+
+    // The core reset also clears KEEP.
+    addresses = '{REG_SLAB};
+    values = '{32'd1};
+    keep_core_reset(addresses, values);
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, FRESH, "the first frame after the second core reset");
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, FRESH, "repeated with KEEP at its reset value");
+    push_keep(32'd1);
+    keep_frame(frame_reset, reset_volume, WRITE_NONE, KEPT, "repeated after KEEP 1");
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the oblique plane again");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated");
+  endtask
+
+  // rejected planes and the sticky command error between KEEP frames
+  task automatic run_keep_errors();
+    int volume;
+    frame_t frame;
+    frame_t rejected;
+    logic [7:0] neighbours[$];
+    set_watchdog(90000.0);
+    volume = add_volume(40'h0E_0000_0000, 60, 50, 30, VOLUME_NOISE, 32'd137);
+    u_axi.latency_min = 10;
+    u_axi.latency_max = 50;
+    frame = small_plane(volume, 0.0);
+    push_keep(32'd1);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP 1");
+
+    // A rejected plane reads nothing and leaves the slots alone.
+    rejected = make_plane(volume, 1.0, 1.0, 1.0, 0, 0, 0.01, 0, 4095.0, 0, 0, 0, 0, 32, 2, 1, 1'b0);
+    keep_frame(rejected, volume, WRITE_PLANE, KEPT, "a plane reaching y = 4096");
+    if (!plane_rejected(rejected)) fail("the plane reaching y = 4096 is not rejected by the model");
+    keep_frame(frame, volume, WRITE_PLANE, KEPT, "the first plane after the rejected one");
+
+    // The sticky command error marks the frame and leaves the slots alone.
+    u_cmd.push_beat(u_cmd.header(8'h07, 8'd0), 1'b1, KIND_HEADER);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after an unknown opcode");
+
+    // A malformed WRITE to a volume register changes nothing, so it does not count.
+    push_one_write(REG_VOL_DIM_X, 32'd0);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after VOL_DIM_X written out of range");
+    push_one_write(REG_VOL_DIM_Y, 32'd1025);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after VOL_DIM_Y written out of range");
+    push_reserved_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after a VOL_BASE_LO beat with reserved bits set");
+
+    // The beat that carries an early tlast is dropped.
+    u_cmd.push_beat(u_cmd.header(8'h01, 8'd3), 1'b0, KIND_HEADER);
+    u_cmd.push_beat(u_cmd.write_beat(REG_OUT_HEIGHT, {21'd0, frame.height}), 1'b0, KIND_PAYLOAD);
+    u_cmd.push_beat(u_cmd.write_beat(REG_VOL_BASE_HI, volume_register(frame, REG_VOL_BASE_HI)), 1'b1, KIND_PAYLOAD);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after a truncated WRITE whose dropped beat was VOL_BASE_HI");
+
+    // A last beat without tlast is dropped with every beat up to the next tlast.
+    u_cmd.push_beat(u_cmd.header(8'h01, 8'd1), 1'b0, KIND_HEADER);
+    u_cmd.push_beat(u_cmd.write_beat(REG_VOL_DIM_Z, volume_register(frame, REG_VOL_DIM_Z)), 1'b0, KIND_PAYLOAD);
+    u_cmd.push_beat(u_cmd.write_beat(REG_VOL_DIM_Y, volume_register(frame, REG_VOL_DIM_Y)), 1'b1, KIND_PAYLOAD);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after a WRITE to VOL_DIM_Z without tlast");
+
+    // The beats before a fault take effect, a volume write among them.
+    u_cmd.push_beat(u_cmd.header(8'h01, 8'd2), 1'b0, KIND_HEADER);
+    u_cmd.push_beat(u_cmd.write_beat(REG_VOL_DIM_Z, volume_register(frame, REG_VOL_DIM_Z)), 1'b0, KIND_PAYLOAD);
+    u_cmd.push_beat(u_cmd.write_beat(REG_OUT_WIDTH, 32'd48), 1'b1, KIND_PAYLOAD);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after VOL_DIM_Z and then a value out of range in one WRITE");
+
+    // A CLEAR_ERROR after the fault leaves the frame unmarked.
+    u_cmd.push_beat(u_cmd.header(8'h01, 8'd0), 1'b1, KIND_HEADER);
+    u_cmd.push_clear_error();
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after a malformed WRITE and CLEAR_ERROR");
+
+    // A refused WRITE to STAGING_CTRL keeps the value before it.
+    push_reserved_write(REG_STAGING_CTRL, 32'd0);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after KEEP 0 in a beat with reserved bits set");
+    push_keep(32'd0);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after KEEP 0");
+    push_reserved_write(REG_STAGING_CTRL, 32'd1);
+    command_error = 1'b1;
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after KEEP 1 in a beat with reserved bits set");
+
+    // Addresses one bit away from STAGING_CTRL are unknown or belong to other registers.
+    neighbours = '{8'h07, 8'h1F, 8'h37, 8'h57, 8'h97};
+    foreach (neighbours[i]) begin
+      push_one_write(neighbours[i], 32'd1);
+      command_error = 1'b1;
+      keep_frame(frame, volume, WRITE_NONE, FRESH, $sformatf("after a WRITE of 1 to the unknown address 0x%h",
+                                                            neighbours[i]));
+    end
+    frame.n_z = frame.n_z | 32'd1;
+    frame.depth = 5'd3;
+    frame.height = 11'd5;
+    keep_frame(frame, volume, WRITE_PLANE, FRESH, "after N_Z, OUT_HEIGHT and SLAB written with bit 0 set");
+  endtask
+
+  // KEEP written while a frame runs
+  task automatic run_keep_midframe();
+    int volume;
+    frame_t frame;
+    set_watchdog(90000.0);
+    volume = add_volume(40'h0F_0000_0000, 60, 50, 30, VOLUME_NOISE, 32'd139);
+    u_axi.latency_min = 60;
+    u_axi.latency_max = 200;
+    frame = small_plane(volume, 0.0);
+    push_keep(32'd0);
+    keep_start(frame, volume, WRITE_ALL, FRESH, "the first frame with KEEP 0");
+    hold_output(300);
+    push_keep(32'd1);
+    u_cmd.wait_idle();
+    $display("[%0t] %s: KEEP 1 written while frame %0d runs", $realtime, test_name, frames_started);
+    u_out.ready_mode = READY_HIGH;
+    keep_finish(20000);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the next frame, which takes KEEP 1");
+
+    // Write KEEP and queue the next START while the frame runs. The second KEEP write waits at s_cmd
+    // until the frame queued before it has launched, so it too is taken while a frame runs.
+    keep_start(frame, volume, WRITE_NONE, KEPT, "repeated");
+    hold_output(300);
+    push_keep(32'd0);
+    keep_start(frame, volume, WRITE_NONE, FRESH, "started behind the running frame after KEEP 0");
+    push_keep(32'd1);
+    u_out.ready_mode = READY_HIGH;
+    keep_start(frame, volume, WRITE_NONE, KEPT, "started behind the running frame after KEEP 1");
+    keep_finish(20000);
+
+    // A volume write while a frame runs counts for the next frame.
+    keep_start(frame, volume, WRITE_NONE, KEPT, "repeated");
+    hold_output(300);
+    push_one_write(REG_VOL_DIM_X, volume_register(frame, REG_VOL_DIM_X));
+    keep_start(frame, volume, WRITE_NONE, FRESH, "started behind the running frame after a VOL_DIM_X write");
+    u_out.ready_mode = READY_HIGH;
+    keep_finish(20000);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "repeated");
+
+    // KEEP 0 and 1 again while the frame runs leave it 1.
+    keep_start(frame, volume, WRITE_NONE, KEPT, "repeated");
+    hold_output(300);
+    push_keep(32'd0);
+    push_keep(32'd1);
+    keep_start(frame, volume, WRITE_NONE, KEPT, "started behind the running frame after KEEP 0 and 1");
+    u_out.ready_mode = READY_HIGH;
+    keep_finish(20000);
+  endtask
+
+  // ignored bits never set KEEP
+  task automatic run_keep_ignored_bits();
+    int volume;
+    frame_t frame;
+    set_watchdog(90000.0);
+    volume = add_volume(40'h05_8800_0000, 60, 50, 30, VOLUME_NOISE, 32'd59);
+    u_axi.latency_min = 20;
+    u_axi.latency_max = 90;
+    frame = small_plane(volume, 0.0);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the first frame, KEEP at its reset value");
+    push_keep_registers(frame, WRITE_ALL, 1'b1);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after every register written with its ignored bits set");
+    push_keep_registers(frame, WRITE_PLANE, 1'b1);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after every register but the volume's written with ignored bits set");
+    push_one_write(REG_OUT_WIDTH, {21'd0, frame.width} | IGNORED_SIZE);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after OUT_WIDTH with its ignored bits set");
+    push_one_write(REG_OUT_HEIGHT, {21'd0, frame.height} | IGNORED_SIZE);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after OUT_HEIGHT with its ignored bits set");
+    push_one_write(REG_SLAB, slab_register(frame) | IGNORED_SLAB);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after SLAB with its ignored bits set");
+
+    // A host of release 1.1 rewrites the volume in place between frames.
+    rewrite_volume(volume, 32'd67);
+    frame = on_volume(frame, volume);
+    push_keep_registers(frame, WRITE_PLANE, 1'b1);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after the volume was rewritten in DRAM and the plane written with ignored bits");
+
+    // the ignored bits of STAGING_CTRL itself
+    push_keep(IGNORED_STAGING_CTRL);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after STAGING_CTRL written 0xFFFFFFFE");
+    push_keep(32'hFFFF_FFFF);
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "after STAGING_CTRL written 0xFFFFFFFF");
+    push_keep(32'h0000_0002);
+    keep_frame(frame, volume, WRITE_NONE, FRESH, "after STAGING_CTRL written 0x00000002");
+  endtask
+
+  // frames of the workload's size repeated with KEEP 1
+  task automatic run_keep_full();
+    int volume;
+    frame_t frame;
+    longint reads[2];
+    real cycles[2];
+    set_watchdog(120000.0);
+    volume = add_volume(40'h13_3456_0000, 512, 64, 32, VOLUME_NOISE, 32'd11);
+    u_axi.latency_min = 40;
+    u_axi.latency_max = 80;
+    push_keep(32'd1);
+
+    // the workload's resident plane, one brick
+    frame = make_plane(volume, 10.25, 10.25, 10.25, 1.0 / 64, 0, 0, 0, 1.0 / 64, 0, 0, 0, 1.0 / 64, 64, 16, 8, 1'b0);
+    keep_frame(frame, volume, WRITE_ALL, FRESH, "the workload's resident plane");
+    reads[0] = last_reads;
+    cycles[0] = last_cycles;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the resident plane repeated");
+    reads[1] = last_reads;
+    cycles[1] = last_cycles;
+    $display("[%0t] keep_full: resident plane %0d and %0d reads, %0.0f and %0.0f cycles from START to the last beat",
+             $realtime, reads[0], reads[1], cycles[0], cycles[1]);
+    $display("FIGURE keep_resident_cycles_read %0.0f", cycles[0]);
+    $display("FIGURE keep_resident_cycles_kept %0.0f", cycles[1]);
+
+    // a review region of 28 bricks, 256 x 16 at slab depth 4
+    frame = make_plane(volume, 8.2, 8.3, 12.1, 0.18, 0, 0, 0, 0.65, 0, 0, 0, 1.0, 256, 16, 4, 1'b1);
+    push_one_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    keep_frame(frame, volume, WRITE_PLANE, FRESH, "a review region of the volume");
+    reads[0] = last_reads;
+    cycles[0] = last_cycles;
+    if (expect_bricks > STAGING_SLOTS) fail("the review region needs more than 32 bricks");
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the review region repeated");
+    reads[1] = last_reads;
+    cycles[1] = last_cycles;
+    $display("[%0t] keep_full: review region of %0d bricks, %0d and %0d reads, %0.0f and %0.0f cycles from START to the last beat",
+             $realtime, expect_bricks, reads[0], reads[1], cycles[0], cycles[1]);
+    $display("FIGURE keep_review_bricks %0d", expect_bricks);
+    $display("FIGURE keep_review_cycles_read %0.0f", cycles[0]);
+    $display("FIGURE keep_review_cycles_kept %0.0f", cycles[1]);
+
+    // the workload's fill window, a brick for every sample
+    frame = make_plane(volume, 3.5, 3.5, 3.5, 7.0, 0, 0, 0, 7.0, 0, 0, 0, 0, 64, 4, 1, 1'b0);
+    push_one_write(REG_VOL_BASE_LO, volume_register(frame, REG_VOL_BASE_LO));
+    keep_frame(frame, volume, WRITE_PLANE, FRESH, "the workload's fill window");
+    reads[0] = last_reads;
+    cycles[0] = last_cycles;
+    keep_frame(frame, volume, WRITE_NONE, KEPT, "the fill window repeated");
+    reads[1] = last_reads;
+    cycles[1] = last_cycles;
+    $display("[%0t] keep_full: fill window of %0d bricks, %0d and %0d reads, %0.0f and %0.0f cycles from START to the last beat",
+             $realtime, expect_bricks, reads[0], reads[1], cycles[0], cycles[1]);
+    $display("FIGURE keep_fill_reads_read %0d", reads[0]);
+    $display("FIGURE keep_fill_reads_kept %0d", reads[1]);
+    $display("FIGURE keep_fill_cycles_read %0.0f", cycles[0]);
+    $display("FIGURE keep_fill_cycles_kept %0.0f", cycles[1]);
+  endtask
+
   // Put the models back to their start settings between the tests of one run.
   function automatic void restore_settings();
     u_axi.latency_min = 8;
@@ -2172,6 +2994,9 @@ module mpr_top_tb;
         restore_settings();
         test_name = tests[index];
         $display("[%0t] %s: starts after %s", $realtime, test_name, tests[index - 1]);
+        if (keep_written && test_name.substr(0, 4) == "keep_") begin
+          push_keep(32'd0);
+        end
       end
       case (test_name)
         "workload": run_workload();
@@ -2187,6 +3012,15 @@ module mpr_top_tb;
         "raster": run_raster();
         "axi_reset": run_axi_reset();
         "wake_hits": run_wake_hits();
+        "keep_repeat": run_keep_repeat();
+        "keep_off": run_keep_off();
+        "keep_volume": run_keep_volume();
+        "keep_slverr": run_keep_slverr();
+        "keep_resets": run_keep_resets();
+        "keep_errors": run_keep_errors();
+        "keep_midframe": run_keep_midframe();
+        "keep_ignored_bits": run_keep_ignored_bits();
+        "keep_full": run_keep_full();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
