// Parity-protected reslicing partition

module mprp_part
  import mpr_pkg::*;
#(
  parameter int REORDER_DEPTH = 40
) (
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
  output logic         evt_parity,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam bit PARITY = 1'b1;

`define MPR_BRICK_CACHE mprp_brick_cache
`include "mpr_part_body.svh"
`undef MPR_BRICK_CACHE

  assign evt_parity = parity_event;

endmodule
