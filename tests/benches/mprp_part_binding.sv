// Partition name bound to the parity-protected engine

module mpr_part
  import mpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]  cfg_data,
  input  logic         cfg_start,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [BRICK_W-1:0] miss_brick,

  input  logic         fill_announce,
  input  logic         fill_target,
  input  logic [BRICK_W-1:0] fill_brick,
  input  logic         fill_valid,
  input  logic [$clog2(BRICK_BEATS)-1:0] fill_beat,
  input  logic         fill_error,
  input  logic [FILL_DATA_W-1:0] fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_pixel,
  output logic         res_eog,
  output logic         res_eof,

  output logic         evt_frame_done,
  output logic         evt_error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import mpr_sram_upset_pkg::*;

  logic evt_parity;
  int   reset_edges;
  bit   checking;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Check that the banks simulated are the eight 256x34 ones of this partition
  initial begin
    #1;
    $display("sram census: %0d fakeram7_256x34, %0d fakeram7_256x32 (%0d as banks), %0d fakeram7_256x256",
             macros_256x34, macros_256x32, banks_256x32, macros_256x256);
    if (macros_256x34 != 8 || macros_256x32 != 0 || macros_256x256 != 0) begin
      $display("BENCH FAIL: the partition must simulate 8 fakeram7_256x34 banks and no other SRAM");
      $error("wrong SRAM census");
    end
  end

  // Check that evt_parity stays low, since these runs plant no error
  // Stop checking once the chains shift, because the flops then hold scan data until the next reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        checking = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end
    if (scan_en === 1'b1) begin
      checking = 1'b0;
    end
    if (checking && reset_edges != 1 && reset_edges != 2 && evt_parity !== 1'b0) begin
      $display("BENCH FAIL: evt_parity is %b with no error planted", evt_parity);
    end
  end

endmodule
