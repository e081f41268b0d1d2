// Top name bound to the parity-protected engine

module mpr_top
  import mpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic                  axi_rst_n,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic [AXI_ID_W-1:0]   m_axi_arid,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic [63:0]           s_cmd_tdata,
  input  logic                  s_cmd_tvalid,
  output logic                  s_cmd_tready,
  input  logic                  s_cmd_tlast,
  output logic [63:0]           m_out_tdata,
  output logic                  m_out_tvalid,
  input  logic                  m_out_tready,
  output logic                  m_out_tlast,
  output logic [1:0]            m_out_tuser,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk_top,
  input  logic                  scan_clk_p0,
  input  logic                  scan_clk_p1,
  input  logic                  scan_clk_p2,
  input  logic                  scan_clk_p3,
  input  logic [7:0]            scan_in_top,
  output logic [7:0]            scan_out_top,
  input  logic [7:0]            scan_in_p0,
  input  logic [7:0]            scan_in_p1,
  input  logic [7:0]            scan_in_p2,
  input  logic [7:0]            scan_in_p3,
  output logic [7:0]            scan_out_p0,
  output logic [7:0]            scan_out_p1,
  output logic [7:0]            scan_out_p2,
  output logic [7:0]            scan_out_p3
);

  import mpr_sram_upset_pkg::*;

  logic [PARTITIONS-1:0] err_bank;
  logic                  err_staging;
  int                    reset_edges;
  bit                    checking;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_top(scan_clk_top),
    .scan_clk_p0(scan_clk_p0),
    .scan_clk_p1(scan_clk_p1),
    .scan_clk_p2(scan_clk_p2),
    .scan_clk_p3(scan_clk_p3),
    .scan_in_top(scan_in_top),
    .scan_out_top(scan_out_top),
    .scan_in_p0(scan_in_p0),
    .scan_in_p1(scan_in_p1),
    .scan_in_p2(scan_in_p2),
    .scan_in_p3(scan_in_p3),
    .scan_out_p0(scan_out_p0),
    .scan_out_p1(scan_out_p1),
    .scan_out_p2(scan_out_p2),
    .scan_out_p3(scan_out_p3),
    .err_bank(err_bank),
    .err_staging(err_staging)
  );

  // Check that the SRAMs simulated are those of the parity-protected top
  initial begin
    #1;
    $display("sram census: %0d fakeram7_256x34, %0d fakeram7_256x32 (%0d as banks), %0d fakeram7_256x256",
             macros_256x34, macros_256x32, banks_256x32, macros_256x256);
    if (macros_256x34 != 8 * PARTITIONS || macros_256x32 != 2 || banks_256x32 != 0 || macros_256x256 != 2) begin
      $display("BENCH FAIL: the top must simulate 32 fakeram7_256x34 banks, 2 staging and 2 staging parity SRAMs");
      $error("wrong SRAM census");
    end
  end

  // Check that the error outputs stay low, since these runs plant no error
  // Stop checking once the chains shift, because the flops then hold scan data until the next reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        checking = 1'b1;
      end
    end else begin
      reset_edges = 0;
    end
    if (scan_en === 1'b1) begin
      checking = 1'b0;
    end
    if (checking && (reset_edges == 0 || reset_edges >= 4) && {err_bank, err_staging} !== '0) begin
      $display("BENCH FAIL: err_bank %b, err_staging %b with no error planted", err_bank, err_staging);
    end
  end

endmodule
