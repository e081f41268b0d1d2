// Parity-protected partition error testbench

module mprp_part_error_tb;

  import mpr_pkg::*;
  import mpr_ref_pkg::*;
  import mpr_sram_upset_pkg::*;

  localparam int LEAD = 6;

  // clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.830;
    end
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         cfg_valid = 1'b0;
  logic [4:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_start = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [23:0]  miss_brick;
  logic         fill_announce = 1'b0;
  logic         fill_target = 1'b0;
  logic [23:0]  fill_brick = '0;
  logic         fill_valid = 1'b0;
  logic [3:0]   fill_beat = '0;
  logic         fill_error = 1'b0;
  logic [255:0] fill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [7:0]   res_pixel;
  logic         res_eog;
  logic         res_eof;
  logic         evt_frame_done;
  logic         evt_error;
  logic         evt_parity;
  logic [7:0]   scan_out;

  mprp_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_start(cfg_start),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_brick(miss_brick),
    .fill_announce(fill_announce),
    .fill_target(fill_target),
    .fill_brick(fill_brick),
    .fill_valid(fill_valid),
    .fill_beat(fill_beat),
    .fill_error(fill_error),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_pixel(res_pixel),
    .res_eog(res_eog),
    .res_eof(res_eof),
    .evt_frame_done(evt_frame_done),
    .evt_error(evt_error),
    .evt_parity(evt_parity),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // run state
  string   test;
  longint  cycle;
  int      failures;
  frame_t  frame;
  int      reset_edges;
  bit      checks_on;

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  // Fill responder
  // Misses are taken at once and answered after latency cycles, one broadcast after another. With a
  // train threshold the first broadcast of a frame waits until that many misses are queued, so that
  // the broadcasts then follow back to back. Bricks in error_bricks carry fill_error from
  // error_first_beat on.
  typedef struct {
    logic [23:0] brick;
    longint      due;
  } request_t;

  int          latency;
  int          train_threshold;
  bit          error_bricks [logic [23:0]];
  int          error_first_beat;
  request_t    requests [$];
  longint      bus_free;
  longint      last_announce;
  logic [23:0] scheduled [$];
  longint      scheduled_beat_zero [$];
  bit          train_started;
  int          requests_of [logic [23:0]];
  logic [23:0] written_order [$];
  longint      last_beat_cycle;
  int          broadcasts;
  int          accepted;
  bit          train_unbroken;
  bit          train_seen;
  int          train_misses;

  always @(posedge clk) begin
    if (!rst_n) begin
      requests.delete();
      scheduled.delete();
      scheduled_beat_zero.delete();
      bus_free = 0;
      last_announce = -10;
      fill_announce <= 1'b0;
      fill_target <= 1'b0;
      fill_valid <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      miss_ready <= 1'b1;
      if (miss_valid === 1'b1 && miss_ready) begin
        request_t request;
        request.brick = miss_brick;
        request.due = cycle + longint'(latency);
        requests.push_back(request);
        requests_of[miss_brick] = requests_of.exists(miss_brick) ? requests_of[miss_brick] + 1 : 1;
        accepted++;
        if ($test$plusargs("verbose")) $display("cycle %0d: miss %0d for brick %h", cycle, accepted, miss_brick);
      end

      // Count the misses taken while the first train of broadcasts is unbroken
      if (fill_valid) begin
        if (!train_seen) begin
          train_seen = 1'b1;
          train_unbroken = 1'b1;
        end
        if (train_unbroken) begin
          train_misses = accepted;
        end
      end else begin
        train_unbroken = 1'b0;
      end
      if (train_threshold > 0 && requests.size() >= train_threshold) begin
        train_started = 1'b1;
      end

      // Announce the oldest due request once the bus has room for its beats. An announcement may come
      // while the beats of the one before are still on the bus.
      fill_announce <= 1'b0;
      fill_target <= 1'b0;
      if (requests.size() > 0 && requests[0].due <= cycle && cycle + LEAD >= bus_free && cycle > last_announce + 1
          && (train_threshold == 0 || train_started)) begin
        scheduled.push_back(requests[0].brick);
        scheduled_beat_zero.push_back(cycle + LEAD);
        void'(requests.pop_front());
        bus_free = cycle + LEAD + 16;
        last_announce = cycle;
        broadcasts++;
        fill_announce <= 1'b1;
        fill_target <= 1'b1;
        fill_brick <= scheduled[$];
        if ($test$plusargs("verbose")) $display("cycle %0d: announce brick %h", cycle, scheduled[$]);
      end

      // Drive the beats
      if (scheduled.size() > 0 && cycle >= scheduled_beat_zero[0]) begin
        int beat;
        logic [23:0] sending;
        sending = scheduled[0];
        beat = int'(cycle - scheduled_beat_zero[0]);
        fill_valid <= 1'b1;
        fill_beat <= 4'(beat);
        fill_error <= error_bricks.exists(sending) && beat >= error_first_beat;
        fill_data <= brick_beat_data(frame.volume_kind, frame.seed, sending, beat);
        if (beat == 15) begin
          void'(scheduled.pop_front());
          void'(scheduled_beat_zero.pop_front());
          written_order.push_back(sending);
          last_beat_cycle = cycle + 1;
        end
      end else begin
        fill_valid <= 1'b0;
        fill_beat <= '0;
        fill_error <= 1'b0;
        fill_data <= '0;
      end
    end
  end

  // Planned upsets, as the testbench predicts their outcome
  typedef struct {
    logic [23:0] brick;
    int          bank;
    int          beat;
    logic [33:0] flips;
    bit          found;
  } bank_upset_t;

  bank_upset_t planned [$];
  logic [23:0] injected_brick;
  bit          injected_valid;

  // Frame expectations and result checker
  logic [7:0] expected [$];
  bit         checked [$];
  int         reports_due [$];
  int         pixel_index;
  int         done_count;
  int         parity_pulses;
  int         error_pulses;
  int         frame_parity;
  int         frame_error;
  bit         frame_active;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      frame_active = 1'b0;
      if (reset_edges >= 3) begin
        checks_on = 1'b1;
      end
      if (reset_edges >= 3 && (evt_parity !== 1'b0 || evt_error !== 1'b0 || res_valid !== 1'b0)) begin
        fail($sformatf("evt_parity %b, evt_error %b or res_valid %b at edge %0d of a reset", evt_parity,
                       evt_error, res_valid, reset_edges));
      end
    end else begin
      reset_edges = 0;
    end
    if (rst_n && checks_on) begin
      if ($isunknown({evt_parity, evt_error, evt_frame_done, res_valid})) begin
        fail("a control output is unknown");
      end
      if (evt_parity === 1'b1) begin
        parity_pulses++;
        frame_parity++;
        $display("cycle %0d: evt_parity", cycle);
      end
      if (evt_error === 1'b1) begin
        error_pulses++;
        frame_error++;
      end
      if (res_valid === 1'b1) begin
        if (!frame_active || pixel_index >= expected.size()) begin
          fail("pixel outside a frame");
        end else begin
          if (checked[pixel_index] && res_pixel !== expected[pixel_index]) begin
            fail($sformatf("pixel %0d is %0d, expected %0d", pixel_index, res_pixel, expected[pixel_index]));
          end
          if (frame_parity < reports_due[pixel_index]) begin
            fail($sformatf("pixel %0d left before evt_parity for the upset that it read", pixel_index));
          end
          if (res_eog !== (pixel_index % 8 == 7) || res_eof !== (pixel_index == expected.size() - 1)) begin
            fail($sformatf("res_eog %b, res_eof %b at pixel %0d", res_eog, res_eof, pixel_index));
          end
          pixel_index++;
        end
      end
      if (evt_frame_done === 1'b1) begin
        done_count++;
        frame_active = 1'b0;
      end
    end
  end

  // Find the word that a sample reads in a bank, as the beat of its corner there
  function automatic bit sample_reads(longint x, longint y, longint z, logic [23:0] brick, int bank, int beat);
    int local_x;
    int local_y;
    int local_z;
    if (!point_inside(x, y, z, frame) || point_brick(x, y, z) != brick) begin
      return 1'b0;
    end
    for (int corner = 0; corner < 8; corner++) begin
      local_x = voxel_index(x) - 7 * int'(brick[7:0]) + (corner & 1);
      local_y = voxel_index(y) - 7 * int'(brick[15:8]) + ((corner >> 1) & 1);
      local_z = voxel_index(z) - 7 * int'(brick[23:16]) + ((corner >> 2) & 1);
      if ((local_x & 1) + 2 * (local_y & 1) + 4 * (local_z & 1) == bank
          && 4 * (local_z >> 1) + (local_y >> 1) == beat) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit sample_in(longint x, longint y, longint z, logic [23:0] brick);
    return point_inside(x, y, z, frame) && point_brick(x, y, z) == brick;
  endfunction

  // Expected pixels of the partition, with the planned upsets applied
  function automatic void expect_pixels(int part, bit inject);
    int index;
    int reports;
    bit first_reader [$];
    expected.delete();
    checked.delete();
    reports_due.delete();
    foreach (planned[u]) begin
      first_reader.push_back(1'b1);
    end
    reports = 0;
    index = 0;
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int group = 0; group < int'(frame.width) / 32; group++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          int column;
          logic [7:0] value;
          bit defined;
          column = part_column(part, group, pixel);
          value = frame.blank ? 8'd0 : frame_pixel(frame, row, column);
          defined = 1'b1;
          for (int sample = 0; sample < int'(frame.depth) && !frame.blank; sample++) begin
            longint x;
            longint y;
            longint z;
            x = frame_x(frame, row, column, sample);
            y = frame_y(frame, row, column, sample);
            z = frame_z(frame, row, column, sample);
            if (inject && sample_in(x, y, z, injected_brick)) begin
              defined = 1'b0;
            end
            if (error_bricks.num() > 0 && point_inside(x, y, z, frame) && error_bricks.exists(point_brick(x, y, z))) begin
              defined = 1'b0;
            end
            foreach (planned[u]) begin
              if (sample_reads(x, y, z, planned[u].brick, planned[u].bank, planned[u].beat)) begin
                if (planned[u].found && !error_bricks.exists(planned[u].brick)) begin
                  defined = 1'b0;
                  if (first_reader[u]) begin
                    first_reader[u] = 1'b0;
                    reports++;
                  end
                end
              end
            end
          end
          foreach (planned[u]) begin
            if (!planned[u].found) begin
              for (int lane = 0; lane < 4; lane++) begin
                int local_x;
                int local_y;
                int local_z;
                if (planned[u].flips[8*lane +: 8] != 8'd0) begin
                  bank_voxel(planned[u].bank, planned[u].beat, lane, local_x, local_y, local_z);
                  value = upset_pixel(frame, row, column, planned[u].brick, local_x, local_y, local_z,
                                      planned[u].flips[8*lane +: 8]);
                end
              end
            end
          end
          expected.push_back(value);
          checked.push_back(defined);
          reports_due.push_back(reports);
          index++;
        end
      end
    end
  endfunction

  // Plant an upset in the word of a bank that holds a local voxel of a brick, and predict it
  function automatic void plant_bank(string name, logic [23:0] brick, int local_x, int local_y, int local_z,
                                     logic [33:0] flips, int part_filter);
    upset_t upset;
    bank_upset_t plan;
    plan.brick = brick;
    plan.bank = (local_x & 1) + 2 * (local_y & 1) + 4 * (local_z & 1);
    plan.beat = 4 * (local_z >> 1) + (local_y >> 1);
    plan.flips = flips;
    plan.found = bank_upset_found(flips);
    planned.push_back(plan);
    upset.name = name;
    upset.kind = MACRO_BANK;
    upset.part = part_filter;
    upset.index = plan.bank;
    upset.trigger = ON_WRITE;
    upset.compare = 256'({34{1'b1}});
    upset.value = 256'(bank_word(brick_beat_data(frame.volume_kind, frame.seed, brick, plan.beat), plan.bank, 1'b0));
    upset.mask = 256'(flips);
    plant(upset);
  endfunction

  // Frame driver
  task automatic write_register(logic [4:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic start_frame(frame_t next, int part, bit inject);
    frame = next;
    requests_of.delete();
    written_order.delete();
    train_started = 1'b0;
    train_seen = 1'b0;
    train_unbroken = 1'b0;
    train_misses = 0;
    accepted = 0;
    for (int index = 0; index < PART_REGISTERS; index++) begin
      logic [31:0] value;
      value = part_register(frame, part, part_register_address(index));
      if (part_register_address(index) == CFG_SLAB) begin
        value[SLAB_INJECT_BANK_FIELD] = inject;
      end
      write_register(part_register_address(index), value);
    end
    pixel_index = 0;
    frame_parity = 0;
    frame_error = 0;
    frame_active = 1'b1;
    cfg_start = 1'b1;
    @(negedge clk);
    cfg_start = 1'b0;
  endtask

  task automatic finish_frame(int limit_cycles);
    int target;
    longint limit;
    target = done_count + 1;
    limit = cycle + longint'(limit_cycles);
    while (done_count < target && cycle < limit) begin
      @(negedge clk);
    end
    if (done_count < target) begin
      fail($sformatf("frame did not end within %0d cycles, pixel %0d of %0d", limit_cycles, pixel_index,
                     expected.size()));
      frame_active = 1'b0;
    end else if (pixel_index != expected.size()) begin
      fail($sformatf("frame ended after %0d of %0d pixels", pixel_index, expected.size()));
    end
    repeat (4) @(negedge clk);
  endtask

  // Run a frame in which the partition must pulse evt_parity parity_count times and evt_error
  // error_count times. A count of -1 is not checked.
  task automatic run_frame(string label, frame_t next, int part, bit inject, int parity_count, int error_count);
    int fired_before;
    fired_before = fired.size();
    frame = next;
    injected_valid = inject && first_clean_brick(part, injected_brick);
    expect_pixels(part, injected_valid);
    start_frame(next, part, inject);
    finish_frame(30000);
    if (label.len() != 0) begin
      $display("%s: %0d pixels, %0d evt_parity, %0d evt_error, %0d upsets planted, %0d broadcasts", label,
               pixel_index, frame_parity, frame_error, fired.size() - fired_before, broadcasts);
    end
    if (parity_count >= 0 && frame_parity != parity_count) begin
      fail($sformatf("%s: %0d evt_parity pulses, expected %0d", label, frame_parity, parity_count));
    end
    if (error_count >= 0 && frame_error != error_count) begin
      fail($sformatf("%s: %0d evt_error pulses, expected %0d", label, frame_error, error_count));
    end
    if (injected_valid) begin
      logic [23:0] written;
      bit found;
      found = 1'b0;
      foreach (written_order[i]) begin
        if (!found && !error_bricks.exists(written_order[i])) begin
          written = written_order[i];
          found = 1'b1;
        end
      end
      if (!found || written != injected_brick) begin
        fail($sformatf("%s: the first clean brick written was not %h, the first that the frame needs", label,
                       injected_brick));
      end
    end
    if (upsets.size() != 0) begin
      fail($sformatf("%s: %0d planted upsets never fired", label, upsets.size()));
      clear();
    end
    planned.delete();
    injected_valid = 1'b0;
  endtask

  // The first brick that the frame needs and that comes without fill_error. Misses leave in sample
  // order and the responder answers them in turn, so it is also the first clean brick written.
  function automatic bit first_clean_brick(int part, output logic [23:0] brick);
    brick = '0;
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int group = 0; group < int'(frame.width) / 32; group++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          for (int sample = 0; sample < int'(frame.depth) && !frame.blank; sample++) begin
            longint x;
            longint y;
            longint z;
            x = frame_x(frame, row, part_column(part, group, pixel), sample);
            y = frame_y(frame, row, part_column(part, group, pixel), sample);
            z = frame_z(frame, row, part_column(part, group, pixel), sample);
            if (point_inside(x, y, z, frame) && !error_bricks.exists(point_brick(x, y, z))) begin
              brick = point_brick(x, y, z);
              return 1'b1;
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_partition(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Planes
  function automatic frame_t plane(logic [31:0] seed, real origin_x, real origin_y, real origin_z, real u_x,
                                   real v_y, real n_x, real n_y, real n_z, int width, int height, int depth);
    frame_t next;
    next = '0;
    next.dim_x = 11'd1024;
    next.dim_y = 11'd256;
    next.dim_z = 11'd256;
    next.width = 11'(width);
    next.height = 11'(height);
    next.depth = 5'(depth);
    next.volume_kind = VOLUME_NOISE;
    next.seed = seed;
    next.origin_x = coord_register(from_voxels(origin_x));
    next.origin_y = coord_register(from_voxels(origin_y));
    next.origin_z = coord_register(from_voxels(origin_z));
    next.u_x = coord_register(from_voxels(u_x));
    next.v_y = coord_register(from_voxels(v_y));
    next.n_x = coord_register(from_voxels(n_x));
    next.n_y = coord_register(from_voxels(n_y));
    next.n_z = coord_register(from_voxels(n_z));
    return next;
  endfunction

  // Each bank, a data bit and a parity bit, beat 0 and beat 15.
  // Pixel i of row r lies in brick (i, r, 0). Its first sample reads beat 0 of every bank at local
  // (0.5, 0.5, 0.5) and its second beat 15 at local (6.5, 6.5, 6.5). Brick k takes one single-bit upset:
  // bank k mod 8, a data bit where k mod 16 is below 8 and a parity bit otherwise, beat 0 where k mod 32
  // is below 16. The data bits move through the lanes, so unused lanes are checked too. The 48 bricks
  // take each of the 16 tag entries three times, so that an entry reports a brick again after two
  // allocations since its last report.
  task automatic run_bank_sweep();
    frame_t next;
    next = plane(32'h7101, 0.5, 0.5, 0.5, 7.0, 7.0, 6.0, 6.0, 6.0, 32, 6, 2);
    frame = next;
    for (int k = 0; k < 48; k++) begin
      logic [23:0] brick;
      int bank;
      int corner;
      logic [33:0] flips;
      bit data;
      brick = brick_tag(k % 8, k / 8, 0);
      bank = k % 8;
      corner = (k % 32) < 16 ? 0 : 6;
      data = (k % 16) < 8;
      flips = data ? 34'(1) << (8 * (k % 4) + k % 8) : 34'(1) << (32 + k % 2);
      plant_bank($sformatf("bank%0d_%s_beat%0d", bank, data ? "data" : "parity", corner == 0 ? 0 : 15), brick,
                 corner + (bank & 1), corner + ((bank >> 1) & 1), corner + ((bank >> 2) & 1), flips, -1);
    end
    run_frame("bank_sweep: 48 upsets", next, 0, 1'b0, 48, 0);
    run_frame("bank_sweep: same plane, no upset", next, 0, 1'b0, 0, 0);
  endtask

  // INJECT_BANK
  task automatic run_inject_bank();
    frame_t next;

    // A resident plane over four bricks, met again in the last row
    next = plane(32'h7201, 3.25, 3.5, 3.75, 0.375, 1.5, 0.0, 0.0, 0.5, 32, 8, 3);
    run_frame("inject_bank: first frame", next, 1, 1'b1, 1, 0);
    if (!requests_of.exists(injected_brick) || requests_of[injected_brick] < 2) begin
      fail($sformatf("brick %h failed its check but was not fetched again", injected_brick));
    end

    // Double buffered: a second frame with the field still set injects again
    run_frame("inject_bank: field still set", next, 1, 1'b1, 1, 0);
    run_frame("inject_bank: field written back to 0", next, 1, 1'b0, 0, 0);

    // No brick read, no pulse
    next.blank = 1'b1;
    run_frame("inject_bank: blank frame", next, 1, 1'b1, 0, 0);
    next.blank = 1'b0;
    next.origin_x = coord_register(from_voxels(1100.0));
    run_frame("inject_bank: every sample outside", next, 1, 1'b1, 0, 0);

    // An error brick written first leaves the injection armed for the next brick
    next = plane(32'h7202, 3.25, 3.5, 3.75, 0.375, 1.5, 0.0, 0.0, 0.5, 32, 8, 3);
    frame = next;
    void'(first_clean_brick(1, injected_brick));
    error_bricks[injected_brick] = 1'b1;
    error_first_beat = 0;
    run_frame("inject_bank: first brick in error", next, 1, 1'b1, 1, 1);
    error_bricks.delete();
    run_frame("inject_bank: clean frame after", next, 1, 1'b0, 0, 0);
  endtask

  // Bank error on the last reader of a slot with a miss waiting for a victim.
  // The two samples of pixel i lie in bricks i + 1 and i, so brick 1 is read by samples 0 and 3 with two
  // other reads between. The broadcasts come back to back from the eighth miss on, so no woken sample
  // reads until the train ends. Sixteen entries are then pending or valid with readers, and the next
  // miss waits for a victim. The first woken read fails on brick 1, the second frees its entry for the
  // waiting miss, and its own error comes after that allocation and must not be reported again. The
  // failing brick is the first of its entry after a reset, and after a first frame of 16 bricks the
  // second, so that both epochs of the entry are met.
  task automatic run_victim_race();
    frame_t next;
    frame_t warm;
    next = plane(32'h7301, 10.5, 3.5, 3.5, 7.0, 7.0, -7.0, 0.0, 0.0, 128, 2, 2);
    warm = plane(32'h7300, 3.5, 3.5, 3.5, 7.0, 7.0, 0.0, 0.0, 0.0, 64, 1, 1);
    latency = 1;
    train_threshold = 8;
    run_frame("victim_race: INJECT_BANK, first brick of its entry", next, 0, 1'b1, 1, 0);
    check_train();
    reset_partition(20);
    train_threshold = 0;
    latency = 20;
    run_frame("victim_race: one brick in each entry", warm, 0, 1'b0, 0, 0);
    latency = 1;
    train_threshold = 8;
    frame = next;
    plant_bank("victim_race_flip", brick_tag(1, 0, 0), 4, 4, 4, 34'h0_0001_0000, -1);
    run_frame("victim_race: planted flip, second brick of its entry", next, 0, 1'b0, 1, 0);
    check_train();
    train_threshold = 0;
    latency = 20;
    run_frame("victim_race: clean frame after", next, 0, 1'b0, 0, 0);

  endtask

  // The same race in each tag entry and in both of its epochs. After a reset, a first frame of n
  // bricks takes the n least recently used entries, so the failing brick of the race frame lands in the
  // entry that comes n-th in the order of use, after 0 or 1 earlier allocations.
  task automatic run_entry_race();
    frame_t race;
    frame_t warm;
    race = plane(32'h7401, 10.5, 3.5, 3.5, 7.0, 7.0, -7.0, 0.0, 0.0, 128, 1, 2);
    for (int epoch = 1; epoch >= 0; epoch--) begin
      for (int entry = 0; entry < 16; entry++) begin
        int bricks;
        reset_partition(20);
        latency = 20;
        train_threshold = 0;
        bricks = entry + (epoch == 0 ? 16 : 0);
        while (bricks > 0) begin
          warm = plane(32'h7402, 3.5, 3.5, 3.5, 7.0, 7.0, 0.0, 0.0, 0.0, 32, 1, 1);
          warm.dim_x = 11'(bricks >= 8 ? 1024 : 7 * bricks);
          run_frame("", warm, 0, 1'b0, 0, 0);
          bricks -= bricks >= 8 ? 8 : bricks;
        end
        latency = 1;
        train_threshold = 8;
        run_frame($sformatf("entry_race: entry %0d in the order of use, epoch %0d", entry, epoch), race, 0, 1'b1,
                  1, 0);
        check_train();
      end
    end
    latency = 20;
    train_threshold = 0;
  endtask

  function automatic void check_train();
    $display("victim_race: %0d misses taken during the first unbroken train of broadcasts", train_misses);
    if (train_misses < 16) begin
      fail("the train of broadcasts broke before 16 tags were pending or held by unread samples");
    end
  endfunction

  // Two bits in one group go unseen and spoil the pixels that read them. Two bits in two groups of
  // one word are found once.
  task automatic run_two_bits();
    frame_t next;
    next = plane(32'h7401, 2.25, 2.5, 2.75, 0.25, 0.5, 0.0, 0.0, 0.25, 32, 6, 2);
    frame = next;
    plant_bank("two_bits_one_group", brick_tag(0, 0, 0), 3, 3, 3, 34'h0_0000_0300, -1);
    run_frame("two_bits: one group", next, 2, 1'b0, 0, 0);
    frame = next;
    plant_bank("two_bits_two_groups", brick_tag(0, 0, 0), 3, 3, 3, 34'h0_0001_0100, -1);
    run_frame("two_bits: two groups", next, 2, 1'b0, 1, 0);
  endtask

  // An error brick is never checked, and a broadcast with fill_error from beat 4 only is an error brick
  task automatic run_error_brick();
    frame_t next;
    next = plane(32'h7501, 3.25, 3.5, 3.75, 0.375, 1.5, 0.0, 0.0, 0.5, 32, 4, 3);
    frame = next;
    error_bricks[brick_tag(0, 0, 0)] = 1'b1;
    error_first_beat = 4;
    plant_bank("error_brick_flip", brick_tag(0, 0, 0), 3, 3, 3, 34'h0_0000_0001, -1);
    run_frame("error_brick: fill_error from beat 4", next, 0, 1'b0, 0, 1);
    error_bricks.delete();
    error_first_beat = 0;
    run_frame("error_brick: clean frame after", next, 0, 1'b0, 0, 0);
  endtask

  // Core reset with an error in flight. The reset comes from 0 to 11 cycles after the last beat of the
  // brick whose read fails, so that it meets the check, the invalidation and the pulse at each stage.
  // evt_parity may pulse before the reset takes hold, at most once, and never from its third edge.
  task automatic run_reset_in_flight();
    frame_t next;
    next = plane(32'h7601, 3.5, 3.5, 3.5, 0.25, 0.5, 0.0, 0.0, 0.0, 32, 4, 1);
    for (int offset = 0; offset < 16; offset++) begin
      frame = next;
      latency = 10;
      plant_bank("reset_flip", brick_tag(0, 0, 0), 3, 3, 3, 34'h0_0000_0008, -1);
      expect_pixels(0, 1'b0);
      start_frame(next, 0, 1'b0);
      while (written_order.size() == 0) begin
        @(negedge clk);
      end
      repeat (offset) @(negedge clk);
      $display("reset_in_flight: rst_n %0d cycles after the last beat, %0d evt_parity so far", offset, frame_parity);
      reset_partition(20);
      if (frame_parity > 1) begin
        fail($sformatf("%0d evt_parity pulses for one upset", frame_parity));
      end
      clear();
      planned.delete();
      run_frame("reset_in_flight: frame after the reset", next, 0, 1'b0, 0, 0);
    end
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    done_count = 0;
    latency = 20;
    train_threshold = 0;
    error_first_beat = 0;
    broadcasts = 0;
    frame = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "bank_sweep";
    end
    reset_partition(20);
    repeat (4) @(negedge clk);

    case (test)
      "bank_sweep": run_bank_sweep();
      "inject_bank": run_inject_bank();
      "victim_race": run_victim_race();
      "entry_race": run_entry_race();
      "two_bits": run_two_bits();
      "error_brick": run_error_brick();
      "reset_in_flight": run_reset_in_flight();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d failures", test, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
