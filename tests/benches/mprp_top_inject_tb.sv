// Staging injection testbench, parity-protected top

module mprp_top_inject_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpr_pkg::*;
  import mpr_ref_pkg::*;

  localparam logic [7:0] REG_VOL_BASE_LO = 8'h00;
  localparam logic [7:0] REG_VOL_BASE_HI = 8'h01;
  localparam logic [7:0] REG_VOL_DIM_X = 8'h02;
  localparam logic [7:0] REG_VOL_DIM_Y = 8'h03;
  localparam logic [7:0] REG_VOL_DIM_Z = 8'h04;
  localparam logic [7:0] REG_ORIGIN_X = 8'h08;
  localparam logic [7:0] REG_ORIGIN_Y = 8'h09;
  localparam logic [7:0] REG_ORIGIN_Z = 8'h0A;
  localparam logic [7:0] REG_U_X = 8'h0B;
  localparam logic [7:0] REG_U_Y = 8'h0C;
  localparam logic [7:0] REG_U_Z = 8'h0D;
  localparam logic [7:0] REG_V_X = 8'h0E;
  localparam logic [7:0] REG_V_Y = 8'h0F;
  localparam logic [7:0] REG_V_Z = 8'h10;
  localparam logic [7:0] REG_N_X = 8'h11;
  localparam logic [7:0] REG_N_Y = 8'h12;
  localparam logic [7:0] REG_N_Z = 8'h13;
  localparam logic [7:0] REG_OUT_WIDTH = 8'h14;
  localparam logic [7:0] REG_OUT_HEIGHT = 8'h15;
  localparam logic [7:0] REG_SLAB = 8'h16;
  localparam logic [31:0] INJECT_STAGING = 32'd1 << INJECT_STAGING_FIELD;

  // Clocks and resets
  real  clk_period_ns = 0.830;
  real  pix_period_ns = 1.666;
  real  pix_phase_ns = 0.3779;
  logic clocks_on = 1'b0;
  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(clk_period_ns / 2.0) clk = 1'b1;
      #(clk_period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin : pixel_clock
    wait (clocks_on);
    #(pix_phase_ns);
    forever begin
      #(pix_period_ns / 2.0) pix_clk = 1'b1;
      #(pix_period_ns / 2.0) pix_clk = 1'b0;
    end
  end

  // Design ports, connected by name
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [4:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [4:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [3:0]   err_bank;
  logic         err_staging;
  logic [63:0]  s_cmd_tdata;
  logic         s_cmd_tvalid;
  logic         s_cmd_tready;
  logic         s_cmd_tlast;
  logic [63:0]  m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tready;
  logic         m_out_tlast;
  logic [1:0]   m_out_tuser;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk_top = 1'b0;
  logic         scan_clk_p0 = 1'b0;
  logic         scan_clk_p1 = 1'b0;
  logic         scan_clk_p2 = 1'b0;
  logic         scan_clk_p3 = 1'b0;
  logic [7:0]   scan_in_top = 8'd0;
  logic [7:0]   scan_in_p0 = 8'd0;
  logic [7:0]   scan_in_p1 = 8'd0;
  logic [7:0]   scan_in_p2 = 8'd0;
  logic [7:0]   scan_in_p3 = 8'd0;
  logic [7:0]   scan_out_top;
  logic [7:0]   scan_out_p0;
  logic [7:0]   scan_out_p1;
  logic [7:0]   scan_out_p2;
  logic [7:0]   scan_out_p3;

  mprp_top dut (.*);

  mpr_axi_slave_model u_axi (
    .clk(clk),
    .axi_rst_n(axi_rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arid(m_axi_arid),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  mpr_cmd_driver u_cmd (
    .clk(clk),
    .offer_enable(1'b1),
    .tdata(s_cmd_tdata),
    .tvalid(s_cmd_tvalid),
    .tready(s_cmd_tready),
    .tlast(s_cmd_tlast)
  );

  mpr_out_monitor u_out (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .core_rst_n(rst_n),
    .tdata(m_out_tdata),
    .tvalid(m_out_tvalid),
    .tready(m_out_tready),
    .tlast(m_out_tlast),
    .tuser(m_out_tuser)
  );

  // Bench state
  string  test_name = "outside";
  int     failures = 0;
  longint core_cycle = 0;
  real    watchdog_ns = 20000.0;
  bit     error_checks = 1'b0;
  frame_t volume_frames[$];
  int     frames_started = 0;
  int     starts_pushed = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL: %s at %0t: %s", test_name, $realtime, message);
    end
  endfunction

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // Stop a hung run
  initial begin : watchdog
    wait (clocks_on);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Count the error pulses and note the first read of each frame
  int          bank_pulses = 0;
  int          staging_pulses = 0;
  logic [39:0] first_read;
  bit          first_read_seen = 1'b0;

  always @(posedge clk) begin
    if (error_checks) begin
      if ($isunknown({err_bank, err_staging})) begin
        fail($sformatf("err_bank %b or err_staging %b unknown", err_bank, err_staging));
      end
      if (err_bank !== 4'd0) begin
        bank_pulses++;
        $display("[%0t] %s: err_bank %b in frame %0d", $realtime, test_name, err_bank, frames_started);
      end
      if (err_staging === 1'b1) begin
        staging_pulses++;
        $display("[%0t] %s: err_staging in frame %0d", $realtime, test_name, frames_started);
      end
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && !first_read_seen) begin
      first_read = m_axi_araddr;
      first_read_seen = 1'b1;
    end
  end

  // Volumes and planes
  function automatic int add_volume(logic [39:0] base, int dim, logic [31:0] volume_seed);
    frame_t volume;
    volume = '0;
    volume.base = base;
    volume.dim_x = 11'(dim);
    volume.dim_y = 11'(dim);
    volume.dim_z = 11'(dim);
    volume.volume_kind = VOLUME_NOISE;
    volume.seed = volume_seed;
    volume.width = 11'd32;
    volume.height = 11'd1;
    volume.depth = 5'd1;
    volume_frames.push_back(volume);
    return u_axi.add_volume(volume);
  endfunction

  function automatic frame_t make_plane(int volume, real origin_x, real origin_y, real origin_z, real u_x,
                                        real v_y, int width, int height);
    frame_t frame;
    frame = volume_frames[volume];
    frame.origin_x = coord_register(from_voxels(origin_x));
    frame.origin_y = coord_register(from_voxels(origin_y));
    frame.origin_z = coord_register(from_voxels(origin_z));
    frame.u_x = coord_register(from_voxels(u_x));
    frame.v_y = coord_register(from_voxels(v_y));
    frame.width = 11'(width);
    frame.height = 11'(height);
    frame.depth = 5'd1;
    return frame;
  endfunction

  function automatic void push_one_write(logic [7:0] address, logic [31:0] value);
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    addresses.push_back(address);
    values.push_back(value);
    u_cmd.push_writes(addresses, values);
  endfunction

  function automatic void push_frame_registers(frame_t frame);
    logic [7:0] addresses[$];
    logic [31:0] values[$];
    addresses = '{REG_VOL_BASE_LO, REG_VOL_BASE_HI, REG_VOL_DIM_X, REG_VOL_DIM_Y, REG_VOL_DIM_Z,
                  REG_ORIGIN_X, REG_ORIGIN_Y, REG_ORIGIN_Z, REG_U_X, REG_U_Y, REG_U_Z,
                  REG_V_X, REG_V_Y, REG_V_Z, REG_N_X, REG_N_Y, REG_N_Z,
                  REG_OUT_WIDTH, REG_OUT_HEIGHT, REG_SLAB};
    values = '{{frame.base[31:9], 9'd0}, {24'd0, frame.base[39:32]}, {21'd0, frame.dim_x},
               {21'd0, frame.dim_y}, {21'd0, frame.dim_z},
               frame.origin_x, frame.origin_y, frame.origin_z, frame.u_x, frame.u_y, frame.u_z,
               frame.v_x, frame.v_y, frame.v_z, frame.n_x, frame.n_y, frame.n_z,
               {21'd0, frame.width}, {21'd0, frame.height}, {23'd0, frame.maximum, 3'd0, frame.depth}};
    u_cmd.push_writes(addresses, values);
  endfunction

  function automatic int distinct_bricks(frame_t frame);
    bit bricks [logic [23:0]];
    if (plane_rejected(frame)) begin
      return 0;
    end
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int column = 0; column < int'(frame.width); column++) begin
        longint x;
        longint y;
        longint z;
        x = frame_x(frame, row, column, 0);
        y = frame_y(frame, row, column, 0);
        z = frame_z(frame, row, column, 0);
        if (point_inside(x, y, z, frame)) begin
          bricks[point_brick(x, y, z)] = 1'b1;
        end
      end
    end
    return bricks.num();
  endfunction

  // Queue every beat of a frame with all lanes checked. A rejected plane gives a frame of zeros.
  function automatic void expect_frame(frame_t frame, bit marked);
    int count;
    int width;
    logic [63:0] data;
    width = int'(frame.width);
    count = width * int'(frame.height) / 8;
    for (int beat = 0; beat < count; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        data[8*lane +: 8] = plane_rejected(frame) ? 8'd0
                            : frame_pixel(frame, (8 * beat + lane) / width, (8 * beat + lane) % width);
      end
      u_out.expect_beat(data, 8'hFF, beat % (width / 8) == width / 8 - 1, {marked && beat == count - 1, beat == 0},
                        beat == 0, beat == count - 1, frames_started + 1, beat);
    end
  endfunction

  // Leave the pixels that read one brick unchecked in a queued frame, and mark its last beat
  function automatic void relax_brick(int number, frame_t frame, logic [23:0] brick);
    int relaxed;
    relaxed = 0;
    for (int position = 0; position < u_out.expected_count(); position++) begin
      if (u_out.expected_frame(position) == number) begin
        logic [7:0] lanes;
        int beat;
        beat = u_out.expected_index(position);
        lanes = '0;
        for (int lane = 0; lane < 8; lane++) begin
          int row;
          int column;
          longint x;
          longint y;
          longint z;
          row = (8 * beat + lane) / int'(frame.width);
          column = (8 * beat + lane) % int'(frame.width);
          x = frame_x(frame, row, column, 0);
          y = frame_y(frame, row, column, 0);
          z = frame_z(frame, row, column, 0);
          lanes[lane] = point_inside(x, y, z, frame) && point_brick(x, y, z) == brick;
        end
        relaxed += $countones(lanes);
        u_out.relax_beat(position, lanes);
      end
    end
    $display("[%0t] %s: %0d pixels of brick %h left unchecked in frame %0d", $realtime, test_name, relaxed, brick,
             number);
  endfunction

  // Frames
  int     frame_bank;
  int     frame_staging;
  longint frame_reads;

  task automatic start_frame(frame_t frame, int volume, bit marked, string label);
    string note;
    note = marked ? ", tuser[1] expected" : "";
    push_frame_registers(frame);
    expect_frame(frame, marked);
    u_axi.close_all();
    u_axi.open_also(volume);
    frame_bank = bank_pulses;
    frame_staging = staging_pulses;
    frame_reads = u_axi.reads_accepted;
    first_read_seen = 1'b0;
    frames_started++;
    u_cmd.push_start();
    starts_pushed++;
    while (u_cmd.starts_accepted < starts_pushed) begin
      @(posedge clk);
    end
    $display("[%0t] %s: frame %0d started, %s%s", $realtime, test_name, frames_started, label, note);
  endtask

  // Wait for the last beat, which comes after every pulse of the frame
  task automatic finish_frame(int staging_count, int reads, int limit_cycles);
    longint deadline;
    deadline = core_cycle + longint'(limit_cycles);
    while (u_out.frames_done < frames_started && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (u_out.frames_done < frames_started) begin
      fail($sformatf("frame %0d not complete after %0d cycles", frames_started, limit_cycles));
    end
    $display("[%0t] %s: frame %0d done, err_staging %0d, err_bank %0d, %0d reads, %0d frames with tuser[1] so far",
             $realtime, test_name, frames_started, staging_pulses - frame_staging, bank_pulses - frame_bank,
             u_axi.reads_accepted - frame_reads, u_out.frames_with_error);
    if (staging_pulses - frame_staging != staging_count) begin
      fail($sformatf("frame %0d: %0d err_staging pulses, expected %0d", frames_started, staging_pulses - frame_staging,
                     staging_count));
    end
    if (bank_pulses != frame_bank) begin
      fail($sformatf("frame %0d: %0d err_bank pulses, expected none", frames_started, bank_pulses - frame_bank));
    end
    if (u_axi.reads_accepted - frame_reads != longint'(reads)) begin
      fail($sformatf("frame %0d: %0d reads, expected %0d", frames_started, u_axi.reads_accepted - frame_reads, reads));
    end
  endtask

  task automatic power_on_reset();
    rst_n <= 1'b0;
    pix_rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    clocks_on = 1'b1;
    repeat (20) @(posedge clk);
    #(clk_period_ns * 0.37);
    axi_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (3) @(posedge pix_clk);
    #(pix_period_ns * 0.41);
    pix_rst_n <= 1'b1;
    repeat (24) @(posedge clk);
    u_axi.check_known = 1'b1;
    u_out.armed = 1'b1;
    u_out.core_period_ns = clk_period_ns;
    u_out.pix_period_ns = pix_period_ns;
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    u_axi.interleave = 1'b0;
    error_checks = 1'b1;
  endtask

  // INJECT_STAGING in a frame that reads no brick
  // The next frame, started with PARITY_CTRL 0, must be exact and unmarked, with no err_staging.
  task automatic run_no_brick(bit rejected);
    int volume;
    frame_t empty;
    frame_t reading;
    int bricks;
    volume = add_volume(40'h02_4000_0000, 60, 32'h1F37);
    reading = make_plane(volume, 2.5, 3.5, 4.5, 0.75, 1.0, 32, 2);
    bricks = distinct_bricks(reading);

    // Samples from 500 voxels on lie outside the volume. A step of 8 voxels from 4000 takes the last
    // column to 4248, past the plane check's bound of 4095.
    if (rejected) begin
      empty = make_plane(volume, 4000.0, 3.5, 4.5, 8.0, 1.0, 32, 2);
    end else begin
      empty = make_plane(volume, 500.0, 3.5, 4.5, 0.75, 1.0, 32, 2);
    end
    if (plane_rejected(empty) != rejected || distinct_bricks(empty) != 0) begin
      fail("the plane of the frame that reads no brick is not as intended");
    end

    // Run the frame that reads no brick
    push_one_write(PARITY_CTRL_ADDRESS, INJECT_STAGING);
    start_frame(empty, volume, rejected, rejected ? "INJECT_STAGING, plane rejected"
                                                  : "INJECT_STAGING, every sample outside the volume");
    finish_frame(0, 0, 2000);

    // Clear PARITY_CTRL and read the volume
    push_one_write(PARITY_CTRL_ADDRESS, 32'd0);
    start_frame(reading, volume, 1'b0, $sformatf("PARITY_CTRL 0, %0d bricks", bricks));
    finish_frame(0, bricks, 3000);

    // Inject in a frame that reads bricks, then clear PARITY_CTRL
    push_one_write(PARITY_CTRL_ADDRESS, INJECT_STAGING);
    start_frame(reading, volume, 1'b1, "INJECT_STAGING, reading bricks");
    wait (first_read_seen);
    relax_brick(frames_started, reading, address_brick(first_read, reading));
    finish_frame(1, bricks, 3000);

    push_one_write(PARITY_CTRL_ADDRESS, 32'd0);
    start_frame(reading, volume, 1'b0, "PARITY_CTRL 0 after the injection");
    finish_frame(0, bricks, 3000);
  endtask

  function automatic void finish_run();
    int total;
    total = failures + u_axi.failures + u_out.failures;
    if (u_out.expected.size() != 0 && total == 0) begin
      $display("BENCH FAIL: %s: %0d expected beats never arrived", test_name, u_out.expected.size());
      total++;
    end
    $display("[%0t] %s: %0d core cycles, %0d frames (%0d with tuser[1]), %0d output beats, %0d reads, %0d failures",
             $realtime, test_name, core_cycle, u_out.frames_done, u_out.frames_with_error, u_out.beats_accepted,
             u_axi.reads_accepted, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d failures", test_name, total);
    end
    $finish;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "outside";
    end
    power_on_reset();
    case (test_name)
      "outside": run_no_brick(1'b0);
      "rejected": run_no_brick(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
