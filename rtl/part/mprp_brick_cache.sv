// Parity-protected brick cache

module mprp_brick_cache
  import mpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         read_valid,
  input  logic                         read_inside,
  input  logic [5:0]                   read_tag,
  input  logic [SLOT_W-1:0]            read_slot,
  input  logic [2:0][2:0]              read_offset,
  input  logic [2:0][WEIGHT_W-1:0]     read_weight,

  input  logic                         fill_start,
  input  logic [SLOT_W-1:0]            fill_slot,
  input  logic                         fill_valid,
  input  logic [$clog2(BRICK_BEATS)-1:0] fill_beat,
  input  logic                         fill_error,
  input  logic [FILL_DATA_W-1:0]       fill_data,
  output logic                         fill_capture,
  output logic                         fill_done,
  output logic [SLOT_W-1:0]            fill_done_slot,
  output logic                         fill_done_error,

  output logic                         voxel_valid,
  output logic [5:0]                   voxel_tag,
  output logic [BANK_COUNT-1:0][7:0]   voxel,
  output logic [2:0][WEIGHT_W-1:0]     voxel_weight,

  input  logic                         inject,
  input  logic [TAG_ENTRIES-1:0]       slot_epoch,
  output logic                         check_error,
  output logic [SLOT_W-1:0]            check_slot,
  output logic                         check_epoch
);

  localparam bit PARITY = 1'b1;

`define MPR_BANK_MEMORY mpr_sram_256x34
`include "mpr_brick_cache_body.svh"
`undef MPR_BANK_MEMORY

endmodule
