// Oise-MPR shared constants

package mpr_pkg;

  // coordinates: signed, 13 integer and 16 fraction bits
  localparam int COORD_W = 29;
  localparam int FRAC_W = 16;
  localparam int WEIGHT_W = 8;

  // volume and brick geometry
  localparam int DIM_W = 11;
  localparam int VOXEL_INDEX_W = 10;
  localparam int BRICK_AXIS_W = 8;
  localparam int BRICK_W = 3 * BRICK_AXIS_W;
  localparam int BRICK_BEATS = 16;
  localparam int BRICK_BYTES = 512;

  // partition cache
  localparam int TAG_ENTRIES = 16;
  localparam int SLOT_W = 4;
  localparam int MAX_MISSES = 8;
  localparam int BANK_COUNT = 8;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int BANK_DATA_W = 32;

  // fill bus
  localparam int FILL_DATA_W = 256;
  localparam int FILL_LEAD = 6;

  // staging buffer and AXI read master
  localparam int STAGING_SLOTS = 32;
  localparam int STAGING_SLOT_W = 5;
  localparam int SLOTS_PER_PARTITION = 8;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ID_W = 5;

  // engine
  localparam int PARTITIONS = 4;
  localparam int GROUP_PIXELS = 8;
  localparam int MAX_SLAB = 16;

  // partition configuration registers
  localparam int CFG_ADDR_W = 5;
  localparam logic [CFG_ADDR_W-1:0] CFG_START_X = 5'd0;
  localparam logic [CFG_ADDR_W-1:0] CFG_START_Y = 5'd1;
  localparam logic [CFG_ADDR_W-1:0] CFG_START_Z = 5'd2;
  localparam logic [CFG_ADDR_W-1:0] CFG_U_X = 5'd3;
  localparam logic [CFG_ADDR_W-1:0] CFG_U_Y = 5'd4;
  localparam logic [CFG_ADDR_W-1:0] CFG_U_Z = 5'd5;
  localparam logic [CFG_ADDR_W-1:0] CFG_V_X = 5'd6;
  localparam logic [CFG_ADDR_W-1:0] CFG_V_Y = 5'd7;
  localparam logic [CFG_ADDR_W-1:0] CFG_V_Z = 5'd8;
  localparam logic [CFG_ADDR_W-1:0] CFG_GROUP_STEP_X = 5'd9;
  localparam logic [CFG_ADDR_W-1:0] CFG_GROUP_STEP_Y = 5'd10;
  localparam logic [CFG_ADDR_W-1:0] CFG_GROUP_STEP_Z = 5'd11;
  localparam logic [CFG_ADDR_W-1:0] CFG_N_X = 5'd12;
  localparam logic [CFG_ADDR_W-1:0] CFG_N_Y = 5'd13;
  localparam logic [CFG_ADDR_W-1:0] CFG_N_Z = 5'd14;
  localparam logic [CFG_ADDR_W-1:0] CFG_DIM_X = 5'd15;
  localparam logic [CFG_ADDR_W-1:0] CFG_DIM_Y = 5'd16;
  localparam logic [CFG_ADDR_W-1:0] CFG_DIM_Z = 5'd17;
  localparam logic [CFG_ADDR_W-1:0] CFG_GROUPS = 5'd18;
  localparam logic [CFG_ADDR_W-1:0] CFG_ROWS = 5'd19;
  localparam logic [CFG_ADDR_W-1:0] CFG_SLAB = 5'd20;

endpackage
