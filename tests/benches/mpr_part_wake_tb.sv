// Partition wake-up train testbench

module mpr_part_wake_tb;

  import mpr_pkg::*;
  import mpr_ref_pkg::*;

  localparam int LEAD = 6;
  localparam int WINDOW = 40;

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
  logic         miss_ready;
  logic [23:0]  miss_brick;
  logic         fill_announce;
  logic         fill_target;
  logic [23:0]  fill_brick;
  logic         fill_valid;
  logic [3:0]   fill_beat;
  logic         fill_error;
  logic [255:0] fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_pixel;
  logic         res_eog;
  logic         res_eof;
  logic         evt_frame_done;
  logic         evt_error;
  logic [7:0]   scan_out;

  mpr_part dut (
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // run state
  string   test;
  longint  cycle;
  int      failures;
  frame_t  frame;
  int      part;
  int      latency;
  logic [7:0] expected [$];
  int      pixel_index;
  int      done_count;

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    failures++;
  endfunction

  // Fill responder
  // Every miss is taken at once and answered after a fixed latency, one broadcast at a time.
  typedef struct {
    logic [23:0] brick;
    longint      due;
  } request_t;

  request_t requests [$];
  longint   bus_free;
  longint   beat_zero;
  logic [23:0] sending;
  bit       sending_valid;
  longint   last_beat_cycle [logic [23:0]];
  longint   miss_cycle [logic [23:0]];

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      requests.delete();
      bus_free = 0;
      sending_valid = 1'b0;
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
        miss_cycle[miss_brick] = cycle;
        $display("cycle %0d: miss for brick %h", cycle, miss_brick);
      end

      // Announce the oldest due request once the bus is free
      fill_announce <= 1'b0;
      fill_target <= 1'b0;
      if (requests.size() > 0 && requests[0].due <= cycle && cycle + LEAD >= bus_free && !sending_valid) begin
        sending = requests[0].brick;
        sending_valid = 1'b1;
        void'(requests.pop_front());
        beat_zero = cycle + LEAD;
        bus_free = beat_zero + 16;
        fill_announce <= 1'b1;
        fill_target <= 1'b1;
        fill_brick <= sending;
      end

      // Drive the beats
      if (sending_valid && cycle >= beat_zero) begin
        fill_valid <= 1'b1;
        fill_beat <= 4'(cycle - beat_zero);
        fill_error <= 1'b0;
        fill_data <= brick_beat_data(frame.volume_kind, frame.seed, sending, int'(cycle - beat_zero));
        if (cycle - beat_zero == 15) begin
          sending_valid = 1'b0;
          last_beat_cycle[sending] = cycle + 1;
        end
      end else begin
        fill_valid <= 1'b0;
        fill_beat <= '0;
        fill_error <= 1'b0;
        fill_data <= '0;
      end
    end
  end

  // Result checker
  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid === 1'b1) begin
        if (pixel_index >= expected.size()) begin
          fail("more pixels than the frame has");
        end else begin
          if (res_pixel !== expected[pixel_index]) begin
            fail($sformatf("pixel %0d is %0d, expected %0d", pixel_index, res_pixel, expected[pixel_index]));
          end
          if (res_eog !== (pixel_index % 8 == 7) || res_eof !== (pixel_index == expected.size() - 1)) begin
            fail($sformatf("res_eog %b, res_eof %b at pixel %0d", res_eog, res_eof, pixel_index));
          end
        end
        pixel_index++;
      end
      if (evt_frame_done === 1'b1) begin
        done_count++;
      end
      if (evt_error === 1'b1) begin
        fail("evt_error without an errored broadcast");
      end
    end
  end

  // Frame driver
  task automatic write_register(logic [4:0] address, logic [31:0] data);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic run_frame(frame_t next, int next_part, int next_latency);
    int target;
    longint limit;
    frame = next;
    part = next_part;
    latency = next_latency;
    expected.delete();
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int group = 0; group < int'(frame.width) / 32; group++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          expected.push_back(frame_pixel(frame, row, part_column(part, group, pixel)));
        end
      end
    end
    for (int index = 0; index < PART_REGISTERS; index++) begin
      write_register(part_register_address(index),
                     part_register(frame, part, part_register_address(index)));
    end
    pixel_index = 0;
    target = done_count + 1;
    cfg_start = 1'b1;
    @(negedge clk);
    cfg_start = 1'b0;
    limit = cycle + 20000;
    while (done_count < target && cycle < limit) begin
      @(negedge clk);
    end
    if (done_count < target) begin
      fail("frame did not end");
    end else if (pixel_index != expected.size()) begin
      fail($sformatf("frame ended after %0d of %0d pixels", pixel_index, expected.size()));
    end
  endtask

  // Wake-up train
  // Samples 0 to 39 lie in one brick and sample 40 in the next. The first miss is answered late, so
  // all 40 wait in the window and the stepper has no credit for sample 40. After beat 15 the 40 woken
  // samples take 40 bank cycles, and the stepper may emit sample 40 only into a free bank cycle after
  // them, so its miss cannot leave before beat 15 plus the train's length.
  task automatic wake_train(int depth, real step_u, real step_v, int rows);
    frame_t next;
    logic [23:0] first;
    logic [23:0] second;
    longint gap;
    next = '0;
    next.dim_x = 11'd64;
    next.dim_y = 11'd64;
    next.dim_z = 11'd64;
    next.width = 11'd32;
    next.height = 11'(rows);
    next.depth = 5'(depth);
    next.volume_kind = VOLUME_NOISE;
    next.seed = 32'h5157 + 32'(depth);
    next.origin_x = coord_register(from_voxels(0.5));
    next.origin_y = coord_register(from_voxels(2.25));
    next.origin_z = coord_register(from_voxels(1.75));
    next.u_x = coord_register(from_voxels(step_u));
    next.v_x = coord_register(from_voxels(step_v));
    next.n_z = coord_register(from_voxels(0.0625));
    first = brick_tag(0, 0, 0);
    second = brick_tag(1, 0, 0);
    last_beat_cycle.delete();
    miss_cycle.delete();
    $display("wake_train: slab depth %0d, %0d samples wait on brick %h", depth, WINDOW, first);
    run_frame(next, 0, 80);
    if (!last_beat_cycle.exists(first) || !miss_cycle.exists(second)) begin
      fail("the frame did not miss on both bricks");
    end else begin
      gap = miss_cycle[second] - last_beat_cycle[first];
      $display("wake_train: miss for brick %h %0d cycles after the last beat of brick %h", second, gap, first);
      if (gap < WINDOW) begin
        fail($sformatf("a new sample went out %0d cycles after the wake-up, inside the %0d woken reads",
                       gap, WINDOW));
      end
    end
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    done_count = 0;
    res_ready = 1'b1;
    latency = 80;
    frame = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "wake_train";
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (test)
      "wake_train": begin
        // Five pixels of depth 8, then a row of eight pixels of depth 5, fill the window from brick 0
        wake_train(8, 1.4, 0.0, 1);
        wake_train(5, 0.5, 7.0, 2);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    repeat (10) @(negedge clk);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
