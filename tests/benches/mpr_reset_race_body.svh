// Interconnect reset race, body shared by both engines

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

  // m_axi_rready is taken low at the 2nd or 3rd edge after axi_rst_n falls, and is free again from the
  // 18th or 19th edge after it rises. One edge of margin is allowed on each side.
  localparam int RREADY_LOW_EDGE = 4;
  localparam int RREADY_FREE_MIN = 17;
  localparam int RREADY_FREE_MAX = 21;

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

  // The slave model stands for the interconnect on axi_rst_n. It drops its reads in reset and raises ARREADY
  // at the first falling edge after, so ARREADY is high at the first rising edge with axi_rst_n high.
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
  string  test_name = "two_edges";
  int     failures = 0;
  longint core_cycle = 0;
  real    watchdog_ns = 40000.0;
  bit     reset_checks = 1'b0;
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

  // Follow each interconnect reset at the AR and R ports
  // The window runs from the first edge with axi_rst_n low to the edge at which m_axi_rready is free again,
  // where the engine's synchronized reset ends. ARVALID must be low at every edge inside it.
  bit window_open = 1'b0;
  bit rready_dropped = 1'b0;
  int window_edges = 0;
  int rise_edges = 0;
  int window_ar_edges = 0;
  int windows_closed = 0;

  always @(posedge clk) begin
    if (reset_checks && axi_rst_n === 1'b0 && !window_open) begin
      window_open = 1'b1;
      rready_dropped = 1'b0;
      window_edges = 0;
      rise_edges = 0;
    end
    if (window_open) begin
      window_edges++;
      rise_edges = axi_rst_n === 1'b1 ? rise_edges + 1 : 0;
      if (window_edges >= 3 && m_axi_rready === 1'b0) begin
        rready_dropped = 1'b1;
      end
      if (window_edges == RREADY_LOW_EDGE && m_axi_rready !== 1'b0) begin
        fail($sformatf("m_axi_rready %b at edge %0d after axi_rst_n fell", m_axi_rready, window_edges));
      end

      if (rready_dropped && rise_edges > 0 && m_axi_rready === 1'b1) begin
        window_open = 1'b0;
        windows_closed++;
        if (rise_edges < RREADY_FREE_MIN || rise_edges > RREADY_FREE_MAX) begin
          fail($sformatf("m_axi_rready free again at edge %0d after axi_rst_n rose, outside edges %0d to %0d",
                         rise_edges, RREADY_FREE_MIN, RREADY_FREE_MAX));
        end
        $display("[%0t] %s: m_axi_rready free again at edge %0d after axi_rst_n rose, ARVALID low at %0d edges",
                 $realtime, test_name, rise_edges, window_ar_edges);
        window_ar_edges = 0;
      end else begin
        if (m_axi_arvalid !== 1'b0) begin
          fail($sformatf("m_axi_arvalid %b at edge %0d after axi_rst_n fell, with axi_rst_n %b", m_axi_arvalid,
                         window_edges, axi_rst_n));
        end else begin
          window_ar_edges++;
        end
        if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
          fail($sformatf("AR of ID %0d transferred at edge %0d after axi_rst_n fell, before the engine left its reset",
                         m_axi_arid, window_edges));
        end
      end

      if (window_open && window_edges > 4 * RREADY_FREE_MAX) begin
        fail("m_axi_rready not free again after the interconnect reset");
        window_open = 1'b0;
      end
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

  // Queue every beat of a frame with all lanes checked
  function automatic void expect_frame(frame_t frame, bit marked);
    int count;
    int width;
    logic [63:0] data;
    width = int'(frame.width);
    count = width * int'(frame.height) / 8;
    for (int beat = 0; beat < count; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        data[8*lane +: 8] = frame_pixel(frame, (8 * beat + lane) / width, (8 * beat + lane) % width);
      end
      u_out.expect_beat(data, 8'hFF, beat % (width / 8) == width / 8 - 1, {marked && beat == count - 1, beat == 0},
                        beat == 0, beat == count - 1, frames_started + 1, beat);
    end
  endfunction

  // Relax the next beats of a cut frame
  // The reset also ends as error bricks the reads that the engine had allocated and not yet offered, which
  // the ports do not show. A pixel is checked only if its brick was read after the reset and never offered
  // before it.
  int          cut_number = -1;
  frame_t      cut_frame;
  bit          cut_abandoned [logic [39:0]];
  logic [7:0]  cut_checked [int];

  always @(negedge pix_clk) begin
    int seen;
    if (cut_number >= 0) begin
      seen = 0;
      for (int position = 0; position < u_out.expected_count() && seen < 2; position++) begin
        if (u_out.expected_frame(position) == cut_number) begin
          int beat;
          int row;
          logic [7:0] lanes;
          seen++;
          beat = u_out.expected_index(position);
          row = 8 * beat / int'(cut_frame.width);
          lanes = '0;
          for (int lane = 0; lane < 8; lane++) begin
            int column;
            longint x;
            longint y;
            longint z;
            logic [39:0] address;
            column = (8 * beat + lane) % int'(cut_frame.width);
            x = frame_x(cut_frame, row, column, 0);
            y = frame_y(cut_frame, row, column, 0);
            z = frame_z(cut_frame, row, column, 0);
            address = brick_address(point_brick(x, y, z), cut_frame);
            if (point_inside(x, y, z, cut_frame) && (cut_abandoned.exists(address) || !u_axi.was_read(address))) begin
              lanes[lane] = 1'b1;
            end
          end
          u_out.relax_beat(position, lanes);
          cut_checked[beat] = u_out.expected[position].check;
        end
      end
    end
  end

  // Frames
  longint frame_reads = 0;

  task automatic start_frame(frame_t frame, int volume, bit write_registers, bit marked, string label);
    if (write_registers) begin
      push_frame_registers(frame);
    end
    expect_frame(frame, marked);
    u_axi.close_all();
    u_axi.open_also(volume);
    u_axi.forget_reads();
    frame_reads = u_axi.reads_accepted;
    frames_started++;
    u_cmd.push_start();
    starts_pushed++;
    while (u_cmd.starts_accepted < starts_pushed) begin
      @(posedge clk);
    end
    $display("[%0t] %s: frame %0d started, %s", $realtime, test_name, frames_started, label);
  endtask

  // Wait for the last beat and check that no accepted read is left unserved
  task automatic finish_frame(int limit_cycles);
    longint deadline;
    deadline = core_cycle + longint'(limit_cycles);
    while (u_out.frames_done < frames_started && core_cycle < deadline) begin
      @(posedge clk);
    end
    if (u_out.frames_done < frames_started) begin
      fail($sformatf("frame %0d not complete after %0d cycles", frames_started, limit_cycles));
    end
    repeat (40) @(posedge clk);
    if (u_axi.outstanding() != 0) begin
      fail($sformatf("frame %0d: %0d reads accepted by the interconnect and never taken whole", frames_started,
                     u_axi.outstanding()));
    end
    $display("[%0t] %s: frame %0d done, %0d frames with tuser[1] so far, %0d reads", $realtime, test_name,
             frames_started, u_out.frames_with_error, u_axi.reads_accepted - frame_reads);
  endtask

  // Resets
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
    reset_checks = 1'b1;
  endtask

  // Pulse axi_rst_n from a quarter period before the next edge E to a quarter period after E or E + 1
  task automatic pulse_axi_reset(bit two_edges);
    bit offered;
    #(clk_period_ns * 0.75);
    offered = m_axi_arvalid === 1'b1;
    axi_rst_n = 1'b0;
    #(0.005);
    if (m_axi_arvalid !== 1'b0) begin
      fail($sformatf("m_axi_arvalid %b 5 ps after axi_rst_n fell", m_axi_arvalid));
    end
    u_axi.ar_allow = -1;
    u_axi.ar_block = 1'b0;
    @(posedge clk);
    if (two_edges) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.25);
    axi_rst_n = 1'b1;
    $display("[%0t] %s: axi_rst_n pulsed over %0d edges, AR offered at the fall: %0d", $realtime, test_name,
             two_edges ? 2 : 1, offered);
  endtask

  // Cut a frame with one AR waiting at the port
  // The interconnect takes reads_before reads and then holds ARREADY low. The pulse falls after the next AR
  // has been seen waiting at position edges.
  task automatic run_cut(frame_t frame, int volume, bit two_edges, int position, int reads_before);
    longint deadline;
    logic [39:0] waiting_address;
    logic [4:0] waiting_id;
    int checked;

    // Serve the first reads after 3 cycles, so that the reset cuts them partly delivered
    u_axi.ar_allow = reads_before;
    u_axi.latency_min = 3;
    u_axi.latency_max = 3;
    start_frame(frame, volume, 1'b0, 1'b1, $sformatf("%0d reads taken, then an AR held for %0d edges",
                reads_before, position));

    // Wait for the next AR held at the port
    deadline = core_cycle + 2000;
    do begin
      @(posedge clk);
    end while (!(u_axi.reads_accepted - frame_reads == longint'(reads_before) && m_axi_arvalid === 1'b1
                 && m_axi_arready === 1'b0) && core_cycle < deadline);
    if (core_cycle >= deadline) begin
      fail($sformatf("no AR waiting after %0d reads", reads_before));
    end
    waiting_address = m_axi_araddr;
    waiting_id = m_axi_arid;
    repeat (position - 1) begin
      @(posedge clk);
      if (m_axi_arvalid !== 1'b1 || m_axi_araddr !== waiting_address) begin
        fail("the waiting AR changed before the reset");
      end
    end
    $display("[%0t] %s: AR of ID %0d at %h waiting for %0d edges, %0d reads outstanding, one partly delivered: %0d",
             $realtime, test_name, waiting_id, waiting_address, position, u_axi.outstanding(), u_axi.partial_burst());

    // Take note of every read that the reset may cut
    cut_abandoned.delete();
    foreach (u_axi.addresses_read[address]) begin
      cut_abandoned[address] = 1'b1;
    end
    cut_abandoned[waiting_address] = 1'b1;
    cut_frame = frame;
    cut_checked.delete();
    cut_number = frames_started;

    // Pulse the reset and finish the frame
    pulse_axi_reset(two_edges);
    u_axi.forget_reads();
    u_axi.latency_min = 12;
    u_axi.latency_max = 12;
    finish_frame(4000);
    cut_number = -1;
    if (window_open) begin
      fail("the interconnect reset window is still open at the end of the frame");
    end
    checked = 0;
    foreach (cut_checked[beat]) begin
      checked += $countones(cut_checked[beat]);
    end
    $display("[%0t] %s: %0d of %0d pixels of the cut frame checked", $realtime, test_name, checked,
             int'(frame.width) * int'(frame.height));
  endtask

  task automatic run_sweep(bit two_edges);
    int volume;
    frame_t frame;
    int positions [3];
    int bricks;
    volume = add_volume(40'h01_2000_0000, 60, 32'h7A51);
    frame = make_plane(volume, 2.5, 3.5, 4.5, 0.75, 1.0, 64, 2);
    bricks = distinct_bricks(frame);
    positions = '{1, 2, 5};

    // Check the setup on a whole frame
    push_frame_registers(frame);
    start_frame(frame, volume, 1'b0, 1'b0, $sformatf("%0d bricks, no reset", bricks));
    finish_frame(4000);

    foreach (positions[i]) begin
      run_cut(frame, volume, two_edges, positions[i], 0);
      run_cut(frame, volume, two_edges, positions[i], 2);
    end

    // Read a whole frame after the cuts
    start_frame(frame, volume, 1'b0, 1'b0, "after the interconnect resets");
    finish_frame(4000);
    if (u_axi.reads_accepted - frame_reads != longint'(bricks)) begin
      fail($sformatf("%0d reads for %0d bricks after the interconnect resets", u_axi.reads_accepted - frame_reads,
                     bricks));
    end
    if (windows_closed != 2 * $size(positions)) begin
      fail($sformatf("%0d interconnect reset windows closed, expected %0d", windows_closed, 2 * $size(positions)));
    end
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
      test_name = "two_edges";
    end
    power_on_reset();
    case (test_name)
      "two_edges": run_sweep(1'b1);
      "one_edge": run_sweep(1'b0);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk);
    finish_run();
  end
