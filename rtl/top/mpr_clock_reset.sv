// Clock roots and reset synchronizers

module mpr_clock_reset (
  input  logic       clk,
  input  logic       pix_clk,
  input  logic       scan_clk_top,
  input  logic [3:0] scan_clk_p,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       pix_rst_n,
  input  logic       axi_rst_n,
  output logic       core_clk,
  output logic       pix_clk_root,
  output logic [3:0] part_clk,
  output logic       core_rst_n,
  output logic       pix_rst_n_sync,
  output logic       axi_rst_n_sync,
  output logic       axi_rst_n_early,
  output logic       part_scan_en,
  output logic       top_scan_en
);

  logic shift_mode;

  // Select the scan clocks in shift
  // test_mode and scan_en change only while every clock is stopped low, so the multiplexers never cut a pulse.
  assign shift_mode = test_mode & scan_en;

  // Drive the top trees
  mpr_clock_mux u_core_clock_mux (
    .func_clk(clk),
    .test_clk(scan_clk_top),
    .select_test(shift_mode),
    .clk_out(core_clk)
  );

  mpr_clock_mux u_pixel_clock_mux (
    .func_clk(pix_clk),
    .test_clk(scan_clk_top),
    .select_test(shift_mode),
    .clk_out(pix_clk_root)
  );

  // Drive the partition trees
  for (genvar part = 0; part < 4; part++) begin : g_part_clock
    mpr_clock_mux u_part_clock_mux (
      .func_clk(clk),
      .test_clk(scan_clk_p[part]),
      .select_test(shift_mode),
      .clk_out(part_clk[part])
    );
  end

  // Synchronize the resets in their own domains
  mpr_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n),
    .rst_n_early()
  );

  mpr_reset_sync u_axi_reset_sync (
    .clk(core_clk),
    .rst_n_async(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(axi_rst_n_sync),
    .rst_n_early(axi_rst_n_early)
  );

  mpr_reset_sync u_pixel_reset_sync (
    .clk(pix_clk_root),
    .rst_n_async(pix_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(pix_rst_n_sync),
    .rst_n_early()
  );

  // Gate the scan enables
  assign part_scan_en = scan_en & test_mode;
  assign top_scan_en = scan_en & test_mode;

endmodule
