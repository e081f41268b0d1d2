// Oise-MPR parity-protected top level

module mprp_top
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
  output logic [3:0]            err_bank,
  output logic                  err_staging,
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

  localparam bit PARITY = 1'b1;

`define MPR_PARTITION mprp_part
`define MPR_PARTITION_PARITY(k) , .evt_parity(part_parity[k])
`include "mpr_top_body.svh"
`undef MPR_PARTITION_PARITY
`undef MPR_PARTITION

  assign err_bank = bank_errors;
  assign err_staging = staging_errors;

endmodule
