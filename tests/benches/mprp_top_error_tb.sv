// Parity-protected top error testbench

module mprp_top_error_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mpr_pkg::*;
  import mpr_ref_pkg::*;
  import mpr_sram_upset_pkg::*;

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
  localparam logic [7:0] REG_STAGING_CTRL = 8'h17;
  localparam int RESET_LAG = 4;

  // Clocks and resets
  real clk_period_ns = 0.830;
  real pix_period_ns = 1.666;
  real pix_phase_ns = 0.3779;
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

  // design ports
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
  logic [63:0]  s_cmd_tdata;
  logic         s_cmd_tvalid;
  logic         s_cmd_tready;
  logic         s_cmd_tlast;
  logic [63:0]  m_out_tdata;
  logic         m_out_tvalid;
  logic         m_out_tready;
  logic         m_out_tlast;
  logic [1:0]   m_out_tuser;
  logic [3:0]   err_bank;
  logic         err_staging;
  logic [7:0]   scan_out_top;
  logic [7:0]   scan_out_p0;
  logic [7:0]   scan_out_p1;
  logic [7:0]   scan_out_p2;
  logic [7:0]   scan_out_p3;

  mprp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .axi_rst_n(axi_rst_n),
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
    .s_cmd_tdata(s_cmd_tdata),
    .s_cmd_tvalid(s_cmd_tvalid),
    .s_cmd_tready(s_cmd_tready),
    .s_cmd_tlast(s_cmd_tlast),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tready(m_out_tready),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .err_bank(err_bank),
    .err_staging(err_staging),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk_top(1'b0),
    .scan_clk_p0(1'b0),
    .scan_clk_p1(1'b0),
    .scan_clk_p2(1'b0),
    .scan_clk_p3(1'b0),
    .scan_in_top(8'd0),
    .scan_out_top(scan_out_top),
    .scan_in_p0(8'd0),
    .scan_out_p0(scan_out_p0),
    .scan_in_p1(8'd0),
    .scan_out_p1(scan_out_p1),
    .scan_in_p2(8'd0),
    .scan_out_p2(scan_out_p2),
    .scan_in_p3(8'd0),
    .scan_out_p3(scan_out_p3)
  );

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

  // bench state
  string  test_name = "staging_sweep";
  int     failures = 0;
  longint core_cycle = 0;
  real    watchdog_ns = 60000.0;
  frame_t volume_frames[$];
  int     frames_started = 0;
  int     frames_lost = 0;
  int     starts_pushed = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL: %s at %0t: %s", test_name, $realtime, message);
    end
  endfunction

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // Error outputs
  // Count every pulse. From the fifth edge of a core reset to its release both ports must be low, as
  // s_cmd_tready is, and after the first reset they must never be unknown.
  int  bank_pulses [4];
  int  staging_pulses;
  int  core_reset_edges;
  bit  error_checks;
  logic [39:0] first_read;
  bit  first_read_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (error_checks) begin
      if ($isunknown({err_bank, err_staging})) begin
        fail($sformatf("err_bank %b or err_staging %b unknown", err_bank, err_staging));
      end
      if (core_reset_edges > RESET_LAG && {err_bank, err_staging} !== '0) begin
        fail($sformatf("err_bank %b, err_staging %b at edge %0d of a core reset", err_bank, err_staging,
                       core_reset_edges));
      end
      for (int part = 0; part < 4; part++) begin
        if (err_bank[part] === 1'b1) begin
          bank_pulses[part]++;
          $display("[%0t] %s: err_bank[%0d]", $realtime, test_name, part);
        end
      end
      if (err_staging === 1'b1) begin
        staging_pulses++;
        $display("[%0t] %s: err_staging", $realtime, test_name);
      end
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && !first_read_seen) begin
      first_read = m_axi_araddr;
      first_read_seen = 1'b1;
    end
  end

  // stop a hung run
  initial begin : watchdog
    wait (clocks_on);
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // volumes and planes
  function automatic int add_volume(logic [39:0] base, int dim_x, int dim_y, int dim_z, logic [31:0] volume_seed);
    frame_t volume;
    volume = '0;
    volume.base = base;
    volume.dim_x = 11'(dim_x);
    volume.dim_y = 11'(dim_y);
    volume.dim_z = 11'(dim_z);
    volume.volume_kind = VOLUME_NOISE;
    volume.seed = volume_seed;
    volume.width = 11'd32;
    volume.height = 11'd1;
    volume.depth = 5'd1;
    volume_frames.push_back(volume);
    return u_axi.add_volume(volume);
  endfunction

  function automatic frame_t make_plane(int volume, real origin_x, real origin_y, real origin_z, real u_x,
                                        real v_x, real v_y, real n_z, int width, int height, int depth);
    frame_t frame;
    frame = volume_frames[volume];
    frame.origin_x = coord_register(from_voxels(origin_x));
    frame.origin_y = coord_register(from_voxels(origin_y));
    frame.origin_z = coord_register(from_voxels(origin_z));
    frame.u_x = coord_register(from_voxels(u_x));
    frame.v_x = coord_register(from_voxels(v_x));
    frame.v_y = coord_register(from_voxels(v_y));
    frame.n_z = coord_register(from_voxels(n_z));
    frame.width = 11'(width);
    frame.height = 11'(height);
    frame.depth = 5'(depth);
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

  // Expected beats
  // Pixels that read a brick named in undefined (bit k for partition k) are not checked. A voxel
  // changed by an upset that the checks miss is applied to every pixel that reads that brick's copy.
  bit [3:0]    undefined [logic [23:0]];
  bit          spoiled;
  logic [23:0] spoiled_brick;
  int          spoiled_x;
  int          spoiled_y;
  int          spoiled_z;
  logic [7:0]  spoiled_flips;

  function automatic bit pixel_undefined(frame_t frame, int row, int column);
    longint x;
    longint y;
    longint z;
    logic [23:0] brick;
    for (int sample = 0; sample < int'(frame.depth); sample++) begin
      x = frame_x(frame, row, column, sample);
      y = frame_y(frame, row, column, sample);
      z = frame_z(frame, row, column, sample);
      if (point_inside(x, y, z, frame)) begin
        brick = point_brick(x, y, z);
        if (undefined.exists(brick) && undefined[brick][(column / 8) % 4]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void expect_frame(frame_t frame, bit marked);
    int count;
    int width;
    logic [63:0] data;
    logic [7:0] check;
    width = int'(frame.width);
    count = width * int'(frame.height);
    for (int beat = 0; beat < count / 8; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int row;
        int column;
        row = (8 * beat + lane) / width;
        column = (8 * beat + lane) % width;
        if (spoiled) begin
          data[8*lane +: 8] = upset_pixel(frame, row, column, spoiled_brick, spoiled_x, spoiled_y, spoiled_z,
                                          spoiled_flips);
        end else begin
          data[8*lane +: 8] = frame_pixel(frame, row, column);
        end
        check[lane] = !pixel_undefined(frame, row, column);
      end
      u_out.expect_beat(data, check, beat % (width / 8) == width / 8 - 1, {marked && beat == count / 8 - 1, beat == 0},
                        beat == 0, beat == count / 8 - 1, frames_started + 1, beat);
    end
  endfunction

  // Leave the pixels of one brick in one frame unchecked once the frame runs, and mark the frame
  function automatic void relax_brick(int number, frame_t frame, logic [23:0] brick, bit [3:0] parts);
    undefined.delete();
    undefined[brick] = parts;
    for (int position = 0; position < u_out.expected_count(); position++) begin
      if (u_out.expected_frame(position) == number) begin
        logic [7:0] lanes;
        int beat;
        beat = u_out.expected_index(position);
        for (int lane = 0; lane < 8; lane++) begin
          lanes[lane] = pixel_undefined(frame, (8 * beat + lane) / int'(frame.width),
                                        (8 * beat + lane) % int'(frame.width));
        end
        u_out.relax_beat(position, lanes);
      end
    end
    undefined.delete();
  endfunction

  // Run a frame and check the error ports and the reads. A count of -1 is not checked.
  int  frame_bank [4];
  int  frame_staging;
  longint frame_reads;

  task automatic start_frame(frame_t frame, int volume, bit write_registers, bit marked, string label);
    if (write_registers) begin
      push_frame_registers(frame);
    end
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
    $display("[%0t] %s: frame %0d started, %s%s", $realtime, test_name, frames_started, label,
             marked ? ", tuser[1] expected" : "");
  endtask

  task automatic finish_frame(bit [3:0] bank_parts, int staging_count, int reads, int limit_cycles);
    longint deadline;
    deadline = core_cycle + longint'(limit_cycles);
    while (u_out.frames_done < frames_started - frames_lost && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (u_out.frames_done < frames_started - frames_lost) begin
      fail($sformatf("frame %0d not complete after %0d cycles", frames_started, limit_cycles));
    end

    // Every pulse that the frame causes comes before its last beat
    $display("[%0t] %s: frame %0d done, err_bank %0d %0d %0d %0d, err_staging %0d, %0d reads", $realtime,
             test_name, frames_started, bank_pulses[0] - frame_bank[0], bank_pulses[1] - frame_bank[1],
             bank_pulses[2] - frame_bank[2], bank_pulses[3] - frame_bank[3], staging_pulses - frame_staging,
             u_axi.reads_accepted - frame_reads);
    for (int part = 0; part < 4; part++) begin
      if (bank_pulses[part] - frame_bank[part] != int'(bank_parts[part])) begin
        fail($sformatf("frame %0d: %0d err_bank[%0d] pulses, expected %0d", frames_started,
                       bank_pulses[part] - frame_bank[part], part, bank_parts[part]));
      end
    end
    if (staging_count >= 0 && staging_pulses - frame_staging != staging_count) begin
      fail($sformatf("frame %0d: %0d err_staging pulses, expected %0d", frames_started,
                     staging_pulses - frame_staging, staging_count));
    end
    if (reads >= 0 && u_axi.reads_accepted - frame_reads != longint'(reads)) begin
      fail($sformatf("frame %0d: %0d reads, expected %0d", frames_started, u_axi.reads_accepted - frame_reads,
                     reads));
    end
    if (upsets.size() != 0) begin
      fail($sformatf("frame %0d: %0d planted upsets never fired", frames_started, upsets.size()));
      clear();
    end
    undefined.delete();
    spoiled = 1'b0;
  endtask

  // Plant an upset in beat beat of a brick at a staging read, in the beat's data or in its parity
  function automatic void plant_staging(string name, frame_t frame, int volume, logic [23:0] brick, int beat,
                                        bit parity, logic [255:0] flips);
    upset_t upset;
    upset.name = name;
    upset.kind = parity ? MACRO_PARITY : MACRO_STAGING;
    upset.part = -1;
    upset.index = -1;
    upset.trigger = ON_READ;
    upset.compare = '1;
    upset.value = u_axi.beat_data(brick_address(brick, frame), volume, beat);
    upset.mask = flips;
    plant(upset);
  endfunction

  // Plant an upset in partition part's bank word that holds a local voxel of a brick
  function automatic void plant_bank(string name, frame_t frame, int volume, int part, logic [23:0] brick,
                                     int local_x, int local_y, int local_z, logic [33:0] flips);
    upset_t upset;
    int bank;
    int beat;
    bank = (local_x & 1) + 2 * (local_y & 1) + 4 * (local_z & 1);
    beat = 4 * (local_z >> 1) + (local_y >> 1);
    upset.name = name;
    upset.kind = MACRO_BANK;
    upset.part = part;
    upset.index = bank;
    upset.trigger = ON_WRITE;
    upset.compare = 256'({34{1'b1}});
    upset.value = 256'(bank_word(u_axi.beat_data(brick_address(brick, frame), volume, beat), bank, 1'b0));
    upset.mask = 256'(flips);
    plant(upset);
  endfunction

  function automatic string fired_macro(string name);
    foreach (fired[i]) begin
      if (fired[i].name == name) begin
        return path_has(fired[i].location, "g_macro[0]") ? "0" : "1";
      end
    end
    return "none";
  endfunction

  // resets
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
    repeat (12) @(posedge clk);
    u_axi.check_known = 1'b1;
    u_out.armed = 1'b1;
    u_out.core_period_ns = clk_period_ns;
    u_out.pix_period_ns = pix_period_ns;
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    u_axi.interleave = 1'b0;
    error_checks = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n <= 1'b0;
    $display("[%0t] %s: rst_n asserted, %0d reads outstanding", $realtime, test_name, u_axi.outstanding());
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n <= 1'b1;
    repeat (24) @(posedge clk);
  endtask

  task automatic pulse_axi_reset(int cycles);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    axi_rst_n <= 1'b0;
    $display("[%0t] %s: axi_rst_n asserted, %0d reads outstanding", $realtime, test_name, u_axi.outstanding());
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.3);
    axi_rst_n <= 1'b1;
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

  // Each staging SRAM, a data bit and a parity bit, beat 0 and beat 15.
  // u_part0 reads bricks 0 to 7 in turn, one to a pixel, and the others read outside the volume.
  // Slots are taken in turn from 0, so brick i lies in slot i, beat 0 in SRAM i mod 2 and beat 15
  // in the other: bricks 0 and 1 take a data bit at beat 0, bricks 2 and 3 a parity bit at beat 0,
  // and bricks 4 to 7 the same at beat 15. The run checks from the models that all eight meetings
  // of SRAM, kind and beat took place.
  task automatic run_staging_sweep();
    int volume;
    frame_t frame;
    string seen [string];
    int beats [3];
    volume = add_volume(40'h01_0000_0000, 56, 14, 14, 32'h5301);
    frame = make_plane(volume, 3.5, 3.5, 3.5, 7.0, 0.0, 0.0, 0.25, 32, 1, 2);
    push_one_write(REG_STAGING_CTRL, 32'd1);
    for (int brick = 0; brick < 8; brick++) begin
      plant_staging($sformatf("staging_%0d", brick), frame, volume, brick_tag(brick, 0, 0), brick < 4 ? 0 : 15,
                    (brick / 2) % 2 == 1, (brick / 2) % 2 == 1 ? 256'(1) << (brick * 3 % 32)
                                                               : 256'(1) << (8 * (brick * 3 % 32) + brick));
      undefined[brick_tag(brick, 0, 0)] = 4'b0001;
    end
    start_frame(frame, volume, 1'b1, 1'b1, "eight staging upsets");
    finish_frame(4'b0000, 8, 8, 4000);
    for (int brick = 0; brick < 8; brick++) begin
      string key;
      key = $sformatf("SRAM %s, %s, beat %0d", fired_macro($sformatf("staging_%0d", brick)),
                      (brick / 2) % 2 == 1 ? "parity" : "data", brick < 4 ? 0 : 15);
      $display("%s: brick %0d: %s", test_name, brick, key);
      seen[key] = "";
    end
    if (seen.num() != 8) begin
      fail($sformatf("the upsets met %0d of the 8 pairs of SRAM, kind and beat", seen.num()));
    end

    // A staging error counts as a read error at the next frame start, whatever KEEP holds
    start_frame(frame, volume, 1'b0, 1'b0, "after the staging errors, KEEP 1");
    finish_frame(4'b0000, 0, 8, 4000);
    start_frame(frame, volume, 1'b0, 1'b0, "kept");
    finish_frame(4'b0000, 0, 0, 4000);

    // Upsets in beats 4, 5 and 11 of one brick make one error slot and one err_staging
    push_one_write(REG_STAGING_CTRL, 32'd0);
    beats = '{4, 5, 11};
    foreach (beats[i]) begin
      plant_staging($sformatf("three_beats_%0d", beats[i]), frame, volume, brick_tag(2, 0, 0), beats[i], 1'b0,
                    256'h1 << (8 * beats[i] + 1));
    end
    undefined[brick_tag(2, 0, 0)] = 4'b0001;
    start_frame(frame, volume, 1'b0, 1'b1, "three failing beats in one brick");
    finish_frame(4'b0000, 1, 8, 4000);
  endtask

  // Rebroadcast to a partition that joined late.
  // u_part0 reads brick 0 at once. u_part1 fills its window from brick 1, whose read is slow, and meets
  // brick 0 in its second row. Its request for brick 0 is swept over the first broadcast of brick 0,
  // whose beat 4 fails at its staging read, so that it joins before the announcement, between the
  // announcement and the failing beat, and after it.
  task automatic run_late_joiner();
    int volume;
    frame_t frame;
    logic [39:0] slow;
    volume = add_volume(40'h02_0000_0000, 14, 14, 14, 32'h5302);
    frame = make_plane(volume, 0.5, 0.5, 0.5, 0.875, -7.0, 0.25, 0.125, 32, 2, 8);
    slow = brick_address(brick_tag(1, 0, 0), frame);
    for (int step = 0; step < 16; step++) begin
      u_axi.set_slow(slow, 2 * step);
      plant_staging("late_joiner", frame, volume, brick_tag(0, 0, 0), 4, 1'b0, 256'h1 << 77);
      undefined[brick_tag(0, 0, 0)] = 4'b0011;
      start_frame(frame, volume, step == 0, 1'b1, $sformatf("brick 1 read after %0d cycles", 2 * step));
      finish_frame(4'b0000, 1, -1, 4000);
    end
    u_axi.clear_slow();
  endtask

  function automatic int distinct_bricks(frame_t frame);
    bit bricks [logic [23:0]];
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int column = 0; column < int'(frame.width); column++) begin
        for (int sample = 0; sample < int'(frame.depth); sample++) begin
          longint x;
          longint y;
          longint z;
          x = frame_x(frame, row, column, sample);
          y = frame_y(frame, row, column, sample);
          z = frame_z(frame, row, column, sample);
          if (point_inside(x, y, z, frame)) begin
            bricks[point_brick(x, y, z)] = 1'b1;
          end
        end
      end
    end
    return bricks.num();
  endfunction

  // A kept slot and injection under KEEP
  task automatic run_keep_inject();
    int volume;
    frame_t frame;
    int bricks;
    volume = add_volume(40'h03_0000_0000, 64, 64, 64, 32'h5303);
    frame = make_plane(volume, 2.5, 3.5, 4.5, 0.5, 0.0, 0.75, 0.0, 32, 4, 1);
    bricks = distinct_bricks(frame);
    push_one_write(REG_STAGING_CTRL, 32'd1);
    start_frame(frame, volume, 1'b1, 1'b0, "KEEP 1, fresh");
    finish_frame(4'b0000, 0, bricks, 4000);
    start_frame(frame, volume, 1'b0, 1'b0, "kept");
    finish_frame(4'b0000, 0, 0, 4000);

    // INJECT_STAGING in a frame whose bricks were all kept
    push_one_write(PARITY_CTRL_ADDRESS, 32'd1 << INJECT_STAGING_FIELD);
    start_frame(frame, volume, 1'b0, 1'b1, "INJECT_STAGING with every brick kept");
    wait (first_read_seen);
    relax_brick(frames_started, frame, address_brick(first_read, frame), 4'b1111);
    finish_frame(4'b0000, 1, bricks, 4000);

    // PARITY_CTRL back to 0. The staging error invalidates at this frame start, and the next keeps.
    push_one_write(PARITY_CTRL_ADDRESS, 32'd0);
    start_frame(frame, volume, 1'b0, 1'b0, "PARITY_CTRL 0, after the injection");
    finish_frame(4'b0000, 0, bricks, 4000);
    start_frame(frame, volume, 1'b0, 1'b0, "kept again");
    finish_frame(4'b0000, 0, 0, 4000);

    // An upset in a kept slot, found at its first broadcast
    plant_staging("kept_slot", frame, volume, address_brick(first_read, frame), 7, 1'b1, 256'h1 << 19);
    undefined[address_brick(first_read, frame)] = 4'b1111;
    start_frame(frame, volume, 1'b0, 1'b1, "kept, with an upset in a kept slot");
    finish_frame(4'b0000, 1, 0, 4000);
    start_frame(frame, volume, 1'b0, 1'b0, "after the upset in a kept slot");
    finish_frame(4'b0000, 0, bricks, 4000);
  endtask

  // INJECT_BANK, and a planted bank upset in each partition
  task automatic run_inject_bank();
    int volume;
    frame_t frame;
    volume = add_volume(40'h04_0000_0000, 190, 64, 64, 32'h5304);

    // Each partition reads eight bricks of its own, and u_part3 none, because its pixels lie beyond
    // the volume
    frame = make_plane(volume, 2.5, 3.5, 4.5, 8.0, 0.0, 0.5, 0.0, 32, 2, 1);
    push_one_write(PARITY_CTRL_ADDRESS, 32'd1 << INJECT_BANK_FIELD);
    for (int part = 0; part < 3; part++) begin
      undefined[point_brick(frame_x(frame, 0, 8 * part, 0), frame_y(frame, 0, 8 * part, 0),
                            frame_z(frame, 0, 8 * part, 0))] = 4'(1 << part);
    end
    start_frame(frame, volume, 1'b1, 1'b1, "INJECT_BANK, u_part3 outside the volume");
    finish_frame(4'b0111, 0, -1, 4000);
    push_one_write(PARITY_CTRL_ADDRESS, 32'd0);
    start_frame(frame, volume, 1'b0, 1'b0, "PARITY_CTRL 0");
    finish_frame(4'b0000, 0, -1, 4000);

    // One bank upset in each partition, in the word that its first sample reads
    for (int part = 0; part < 3; part++) begin
      logic [23:0] brick;
      longint x;
      longint y;
      longint z;
      x = frame_x(frame, 1, 8 * part, 0);
      y = frame_y(frame, 1, 8 * part, 0);
      z = frame_z(frame, 1, 8 * part, 0);
      brick = point_brick(x, y, z);
      plant_bank($sformatf("bank_part%0d", part), frame, volume, part, brick,
                 voxel_index(x) - 7 * int'(brick[7:0]), voxel_index(y) - 7 * int'(brick[15:8]),
                 voxel_index(z) - 7 * int'(brick[23:16]), 34'h1 << (32 + part % 2));
      undefined[brick] = 4'(1 << part);
    end
    start_frame(frame, volume, 1'b0, 1'b1, "a bank upset in u_part0 to u_part2");
    finish_frame(4'b0111, 0, -1, 4000);
  endtask

  // Interconnect reset with reads in flight. The cut reads are error slots, which are not checked.
  // A slot that holds a request whose read was not yet issued is cut as well, so only the bricks whose
  // reads had ended well before the reset keep their pixels checked in the cut frame.
  task automatic run_axi_reset();
    int volume;
    frame_t frame;
    longint settled;
    bit whole [logic [23:0]];
    bit bricks [logic [23:0]];
    volume = add_volume(40'h05_0000_0000, 120, 90, 40, 32'h5305);
    frame = make_plane(volume, 5.5, 6.5, 7.5, 1.3, -0.3, 1.1, 0.0, 64, 8, 1);
    u_axi.latency_min = 30;
    u_axi.latency_max = 60;
    u_axi.interleave = 1'b1;
    u_axi.r_gap_percent = 30;
    start_frame(frame, volume, 1'b1, 1'b1, "cut by an interconnect reset");
    repeat (4000) begin
      if (!(u_axi.outstanding() >= 2 && u_axi.partial_burst())) begin
        @(posedge clk);
      end
    end
    if (!(u_axi.outstanding() >= 2 && u_axi.partial_burst())) begin
      fail("no point with two reads outstanding and one partly delivered");
    end
    $display("%s: %0d reads outstanding, one partly delivered", test_name, u_axi.outstanding());

    // Keep the bricks whose 16 beats were surely written before the reset
    settled = u_axi.cycle - 24;
    foreach (u_axi.done_address[i]) begin
      if (u_axi.done_cycle[i] < settled) begin
        whole[address_brick(u_axi.done_address[i], frame)] = 1'b1;
      end
    end
    for (int row = 0; row < int'(frame.height); row++) begin
      for (int column = 0; column < int'(frame.width); column++) begin
        longint x;
        longint y;
        longint z;
        x = frame_x(frame, row, column, 0);
        y = frame_y(frame, row, column, 0);
        z = frame_z(frame, row, column, 0);
        if (point_inside(x, y, z, frame) && !whole.exists(point_brick(x, y, z))) begin
          bricks[point_brick(x, y, z)] = 1'b1;
        end
      end
    end
    foreach (bricks[brick]) begin
      relax_brick(frames_started, frame, brick, 4'b1111);
    end
    $display("%s: %0d bricks read whole before the reset, %0d left unchecked", test_name, whole.num(), bricks.num());
    pulse_axi_reset(20);
    finish_frame(4'b0000, 0, -1, 8000);
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    u_axi.interleave = 1'b0;
    u_axi.r_gap_percent = 0;
    start_frame(frame, volume, 1'b0, 1'b0, "after the interconnect reset");
    finish_frame(4'b0000, 0, -1, 8000);
  endtask

  // Core reset with an error in flight. The reset comes from 0 to 22 cycles after the last R beat of
  // the brick whose beat 0 fails, so that it meets the staging check, the broadcast and the bank
  // write at each stage. PARITY_CTRL is written 3 before each reset and must be cleared by it.
  task automatic run_core_reset();
    int volume;
    frame_t frame;
    volume = add_volume(40'h06_0000_0000, 56, 14, 14, 32'h5306);
    frame = make_plane(volume, 3.5, 3.5, 3.5, 7.0, 0.0, 0.0, 0.25, 32, 1, 2);
    for (int offset = 0; offset < 24; offset += 2) begin
      logic [39:0] target;
      target = brick_address(brick_tag(0, 0, 0), frame);
      plant_staging("core_reset", frame, volume, brick_tag(0, 0, 0), 0, 1'b0, 256'h1 << 3);
      undefined[brick_tag(0, 0, 0)] = 4'b0001;
      push_frame_registers(frame);
      start_frame(frame, volume, 1'b0, 1'b1, $sformatf("reset %0d cycles after the brick's last R beat", offset));
      while (!(m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rlast === 1'b1)) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      push_one_write(PARITY_CTRL_ADDRESS, 32'd3);
      u_cmd.wait_idle();
      if (u_out.frames_done < frames_started - frames_lost) begin
        frames_lost++;
      end else begin
        fail("the frame ended before the core reset");
      end
      pulse_core_reset(20);
      clear();
      undefined.delete();
      if (staging_pulses - frame_staging > 1) begin
        fail($sformatf("%0d err_staging pulses for one upset", staging_pulses - frame_staging));
      end
      u_out.expected.delete();
      start_frame(frame, volume, 1'b1, 1'b0, "after the core reset, PARITY_CTRL not written");
      finish_frame(4'b0000, 0, -1, 4000);
    end
  endtask

  // Two bits of one staging group go unseen and spoil the pixels that read the voxel. Two bits in two
  // groups of one beat are found once.
  task automatic run_two_bits();
    int volume;
    frame_t frame;
    volume = add_volume(40'h07_0000_0000, 64, 64, 64, 32'h5307);
    frame = make_plane(volume, 2.25, 2.5, 2.75, 0.125, 0.0, 0.5, 0.25, 32, 4, 2);
    plant_staging("two_bits_one_group", frame, volume, brick_tag(0, 0, 0), 5, 1'b0, 256'h3 << (8 * 11));
    spoiled = 1'b1;
    spoiled_brick = brick_tag(0, 0, 0);
    beat_voxel(5, 11, spoiled_x, spoiled_y, spoiled_z);
    spoiled_flips = 8'h03;
    start_frame(frame, volume, 1'b1, 1'b0, "two bits of one staging group");
    finish_frame(4'b0000, 0, -1, 4000);
    plant_staging("two_bits_two_groups", frame, volume, brick_tag(0, 0, 0), 5, 1'b0,
                  (256'h1 << (8 * 11)) | (256'h1 << (8 * 12)));
    undefined[brick_tag(0, 0, 0)] = 4'b1111;
    start_frame(frame, volume, 1'b0, 1'b1, "two bits in two staging groups");
    finish_frame(4'b0000, 1, -1, 4000);
  endtask

  initial begin
    string tests [$];
    string list;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    if (!$value$plusargs("test=%s", list)) begin
      list = "staging_sweep";
    end
    test_name = list;
    power_on_reset();
    case (list)
      "staging_sweep": run_staging_sweep();
      "late_joiner": run_late_joiner();
      "keep_inject": run_keep_inject();
      "inject_bank": run_inject_bank();
      "axi_reset": run_axi_reset();
      "core_reset": run_core_reset();
      "two_bits": run_two_bits();
      default: fail($sformatf("unknown test %s", list));
    endcase
    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
