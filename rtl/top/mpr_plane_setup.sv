// Plane setup

module mpr_plane_setup
  import mpr_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_wr_valid,
  input  logic [7:0]  reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic        start_valid,
  output logic        start_ready,
  input  logic        parts_done,
  output logic [3:0]  part_cfg_valid,
  output logic [4:0]  part_cfg_addr,
  output logic [31:0] part_cfg_data,
  output logic        part_cfg_start,
  output logic [39:9] vol_base,
  output logic [7:0]  nbx,
  output logic [7:0]  nby,
  input  logic        read_error,
  input  logic        fetch_abort,
  output logic        staging_invalidate,
  output logic        frame_start,
  output logic [7:0]  frame_beats_per_row,
  output logic [10:0] frame_rows,
  output logic        plane_error,
  input  logic        staging_error,
  output logic        inject_start,
  output logic        inject_cancel
);

  localparam logic [7:0] ADDR_VOL_BASE_LO = 8'h00;
  localparam logic [7:0] ADDR_VOL_BASE_HI = 8'h01;
  localparam logic [7:0] ADDR_VOL_DIM_X = 8'h02;
  localparam logic [7:0] ADDR_ORIGIN_X = 8'h08;
  localparam logic [7:0] ADDR_U_X = 8'h0B;
  localparam logic [7:0] ADDR_V_X = 8'h0E;
  localparam logic [7:0] ADDR_N_X = 8'h11;
  localparam logic [7:0] ADDR_OUT_WIDTH = 8'h14;
  localparam logic [7:0] ADDR_OUT_HEIGHT = 8'h15;
  localparam logic [7:0] ADDR_SLAB = 8'h16;
  localparam logic [7:0] ADDR_STAGING_CTRL = 8'h17;
  localparam logic [7:0] ADDR_PARITY_CTRL = 8'h18;

  localparam int EXTENT_W = 42;
  localparam int PRODUCT_W = 40;
  localparam int COUNT_W = 10;

  typedef logic signed [COORD_W-1:0] coord_t;

  function automatic coord_t select_coord(coord_t values [3], logic [1:0] index);
    case (index)
      2'd0: return values[0];
      2'd1: return values[1];
      default: return values[2];
    endcase
  endfunction

  function automatic logic [DIM_W-1:0] select_dim(logic [DIM_W-1:0] values [3], logic [1:0] index);
    case (index)
      2'd0: return values[0];
      2'd1: return values[1];
      default: return values[2];
    endcase
  endfunction

  // Write the shadow registers
  logic [31:9]        base_low;
  logic [7:0]         base_high;
  logic [DIM_W-1:0]   dim [3];
  coord_t             origin [3];
  coord_t             step_u [3];
  coord_t             step_v [3];
  coord_t             step_n [3];
  logic [10:0]        width;
  logic [10:0]        height;
  logic [4:0]         depth;
  logic               mode;
  logic               inject_bank;
  logic               inject_staging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_low <= '0;
      base_high <= '0;
      dim <= '{default: DIM_W'(1)};
      origin <= '{default: '0};
      step_u <= '{default: '0};
      step_v <= '{default: '0};
      step_n <= '{default: '0};
      width <= 11'd32;
      height <= 11'd1;
      depth <= 5'd1;
      mode <= 1'b0;
    end else if (reg_wr_valid) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (reg_wr_addr == ADDR_VOL_DIM_X + 8'(axis)) begin
          dim[axis] <= reg_wr_data[DIM_W-1:0];
        end
        if (reg_wr_addr == ADDR_ORIGIN_X + 8'(axis)) begin
          origin[axis] <= reg_wr_data[COORD_W-1:0];
        end
        if (reg_wr_addr == ADDR_U_X + 8'(axis)) begin
          step_u[axis] <= reg_wr_data[COORD_W-1:0];
        end
        if (reg_wr_addr == ADDR_V_X + 8'(axis)) begin
          step_v[axis] <= reg_wr_data[COORD_W-1:0];
        end
        if (reg_wr_addr == ADDR_N_X + 8'(axis)) begin
          step_n[axis] <= reg_wr_data[COORD_W-1:0];
        end
      end
      case (reg_wr_addr)
        ADDR_VOL_BASE_LO: base_low <= reg_wr_data[31:9];
        ADDR_VOL_BASE_HI: base_high <= reg_wr_data[7:0];
        ADDR_OUT_WIDTH: width <= reg_wr_data[10:0];
        ADDR_OUT_HEIGHT: height <= reg_wr_data[10:0];
        ADDR_SLAB: begin
          depth <= reg_wr_data[4:0];
          mode <= reg_wr_data[8];
        end
        default: ;
      endcase
    end
  end

  // Sequence the frame start
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_MULTIPLY,
    STATE_ACCUMULATE,
    STATE_CHECK,
    STATE_WAIT_PARTS,
    STATE_WRITE_COMMON,
    STATE_WRITE_START,
    STATE_LAUNCH
  } state_t;

  state_t     state;
  logic [1:0] axis;
  logic [1:0] term;
  logic [3:0] bit_index;
  logic [1:0] part;
  logic [4:0] cfg_index;

  assign start_ready = state == STATE_LAUNCH;

  // Bound the extreme points
  // Each axis adds the negative and the positive products of (W-1)*u, (H-1)*v and (S-1)*n to the origin apart, which
  // gives the smallest and the largest coordinate over the eight extreme points.
  logic [COUNT_W-1:0]          term_count;
  coord_t                      term_step;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [EXTENT_W-1:0]  extent_low;
  logic signed [EXTENT_W-1:0]  extent_high;
  logic                        reject;
  logic [15:0]                 term_bits;
  logic [1:0]                  origin_axis;

  always_comb begin
    case (term)
      2'd0: term_count = COUNT_W'(width - 11'd1);
      2'd1: term_count = COUNT_W'(height - 11'd1);
      default: term_count = COUNT_W'(depth - 5'd1);
    endcase
  end

  always_comb begin
    case (term)
      2'd0: term_step = select_coord(step_u, axis);
      2'd1: term_step = select_coord(step_v, axis);
      default: term_step = select_coord(step_n, axis);
    endcase
  end

  // Multiply by shift and add, high bit first
  assign term_bits = 16'(term_count);

  always_ff @(posedge clk) begin
    if (state != STATE_MULTIPLY) begin
      product <= '0;
    end else if (term_bits[bit_index]) begin
      product <= (product <<< 1) + PRODUCT_W'(term_step);
    end else begin
      product <= product <<< 1;
    end
  end

  assign origin_axis = state == STATE_IDLE ? 2'd0 : axis + 2'd1;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || (state == STATE_CHECK && axis != 2'd2)) begin
      extent_low <= EXTENT_W'(select_coord(origin, origin_axis));
      extent_high <= EXTENT_W'(select_coord(origin, origin_axis));
    end else if (state == STATE_ACCUMULATE) begin
      if (product < 0) begin
        extent_low <= extent_low + EXTENT_W'(product);
      end else begin
        extent_high <= extent_high + EXTENT_W'(product);
      end
    end
  end

  // Reject a plane that leaves the coordinate range on any axis
  logic low_fits;
  logic high_fits;

  assign low_fits = extent_low[EXTENT_W-1:COORD_W-1] == '0 || extent_low[EXTENT_W-1:COORD_W-1] == '1;
  assign high_fits = extent_high[EXTENT_W-1:COORD_W-1] == '0 || extent_high[EXTENT_W-1:COORD_W-1] == '1;

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      reject <= 1'b0;
    end else if (state == STATE_CHECK && !(low_fits && high_fits)) begin
      reject <= 1'b1;
    end
  end

  // Step through the states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_valid) begin
            state <= STATE_MULTIPLY;
          end
        end
        STATE_MULTIPLY: begin
          if (bit_index == 4'd0) begin
            state <= STATE_ACCUMULATE;
          end
        end
        STATE_ACCUMULATE: begin
          state <= term == 2'd2 ? STATE_CHECK : STATE_MULTIPLY;
        end
        STATE_CHECK: begin
          state <= axis == 2'd2 ? STATE_WAIT_PARTS : STATE_MULTIPLY;
        end
        STATE_WAIT_PARTS: begin
          if (parts_done) begin
            state <= STATE_WRITE_COMMON;
          end
        end
        STATE_WRITE_COMMON: begin
          if (cfg_index == CFG_SLAB) begin
            state <= STATE_WRITE_START;
          end
        end
        STATE_WRITE_START: begin
          if (part == 2'd3 && cfg_index == CFG_START_Z) begin
            state <= STATE_LAUNCH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        axis <= 2'd0;
        term <= 2'd0;
        bit_index <= 4'(COUNT_W - 1);
      end
      STATE_MULTIPLY: begin
        bit_index <= bit_index - 4'd1;
      end
      STATE_ACCUMULATE: begin
        term <= term + 2'd1;
        bit_index <= 4'(COUNT_W - 1);
      end
      STATE_CHECK: begin
        axis <= axis + 2'd1;
        term <= 2'd0;
      end
      default: ;
    endcase
  end

  // Walk the configuration addresses
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT_PARTS) begin
      cfg_index <= CFG_U_X;
      part <= 2'd0;
    end else if (state == STATE_WRITE_COMMON) begin
      cfg_index <= cfg_index == CFG_SLAB ? CFG_START_X : cfg_index + 5'd1;
    end else if (state == STATE_WRITE_START) begin
      if (cfg_index == CFG_START_Z) begin
        cfg_index <= CFG_START_X;
        part <= part + 2'd1;
      end else begin
        cfg_index <= cfg_index + 5'd1;
      end
    end
  end

  // Select the value of each address
  logic [31:0] cfg_value;
  logic [1:0]  cfg_axis;
  coord_t      cfg_u;
  coord_t      part_start;

  always_comb begin
    cfg_axis = 2'd0;
    if (cfg_index == CFG_START_Y || cfg_index == CFG_U_Y || cfg_index == CFG_V_Y || cfg_index == CFG_GROUP_STEP_Y
        || cfg_index == CFG_N_Y || cfg_index == CFG_DIM_Y) begin
      cfg_axis = 2'd1;
    end else if (cfg_index == CFG_START_Z || cfg_index == CFG_U_Z || cfg_index == CFG_V_Z
        || cfg_index == CFG_GROUP_STEP_Z || cfg_index == CFG_N_Z || cfg_index == CFG_DIM_Z) begin
      cfg_axis = 2'd2;
    end
  end

  // Add 8k * u for partition k
  assign cfg_u = select_coord(step_u, cfg_axis);
  assign part_start = select_coord(origin, cfg_axis) + (part[0] ? cfg_u <<< 3 : '0) + (part[1] ? cfg_u <<< 4 : '0);

  always_comb begin
    cfg_value = '0;
    case (cfg_index)
      CFG_START_X, CFG_START_Y, CFG_START_Z: cfg_value = 32'(part_start);
      CFG_U_X, CFG_U_Y, CFG_U_Z: cfg_value = 32'(cfg_u);
      CFG_V_X, CFG_V_Y, CFG_V_Z: cfg_value = 32'(select_coord(step_v, cfg_axis));
      CFG_GROUP_STEP_X, CFG_GROUP_STEP_Y, CFG_GROUP_STEP_Z: cfg_value = 32'(coord_t'(cfg_u <<< 5));
      CFG_N_X, CFG_N_Y, CFG_N_Z: cfg_value = 32'(select_coord(step_n, cfg_axis));
      CFG_DIM_X, CFG_DIM_Y, CFG_DIM_Z: cfg_value = 32'(select_dim(dim, cfg_axis));
      CFG_GROUPS: cfg_value = 32'(width[10:5]);
      CFG_ROWS: cfg_value = 32'(height);
      CFG_SLAB: cfg_value = {21'd0, inject_bank, reject, mode, 3'd0, depth};
      default: cfg_value = '0;
    endcase
  end

  // Drive the configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_cfg_valid <= 4'h0;
    end else if (state == STATE_WRITE_COMMON) begin
      part_cfg_valid <= 4'hF;
    end else if (state == STATE_WRITE_START) begin
      part_cfg_valid <= 4'b0001 << part;
    end else begin
      part_cfg_valid <= 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    part_cfg_addr <= cfg_index;
    part_cfg_data <= cfg_value;
  end

  // Keep the staged bricks across frames
  // A core reset sets volume_written, so the first slot decision after it drops every slot, and
  // read_error_seen needs no reset. The decoder passes only listed addresses, so an address below 0x08 is a
  // volume register.
  logic slots_decided;
  logic keep;
  logic volume_written;
  logic read_error_seen;
  logic slots_kept;

  assign slots_decided = state == STATE_WAIT_PARTS && parts_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= 1'b0;
    end else if (reg_wr_valid && reg_wr_addr == ADDR_STAGING_CTRL) begin
      keep <= reg_wr_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      volume_written <= 1'b1;
    end else if (slots_decided) begin
      volume_written <= 1'b0;
    end else if (reg_wr_valid && reg_wr_addr[7:3] == 5'd0) begin
      volume_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slots_decided) begin
      read_error_seen <= 1'b0;
    end else if (read_error || fetch_abort || staging_error) begin
      read_error_seen <= 1'b1;
    end
  end

  assign slots_kept = keep && !volume_written && !read_error_seen && !inject_staging;

  // Hold PARITY_CTRL
  // A frame with INJECT_STAGING drops the staged bricks, so that it reads a brick to inject into.
  if (PARITY) begin : g_parity_ctrl
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_bank <= 1'b0;
        inject_staging <= 1'b0;
      end else if (reg_wr_valid && reg_wr_addr == ADDR_PARITY_CTRL) begin
        inject_bank <= reg_wr_data[0];
        inject_staging <= reg_wr_data[1];
      end
    end

    // Arm or disarm the staging injection at every frame start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_start <= 1'b0;
        inject_cancel <= 1'b0;
      end else begin
        inject_start <= slots_decided && inject_staging;
        inject_cancel <= slots_decided && !inject_staging;
      end
    end
  end else begin : g_no_parity_ctrl
    assign inject_bank = 1'b0;
    assign inject_staging = 1'b0;
    assign inject_start = 1'b0;
    assign inject_cancel = 1'b0;
  end

  // Pulse the frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_invalidate <= 1'b0;
      part_cfg_start <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      staging_invalidate <= slots_decided && !slots_kept;
      part_cfg_start <= state == STATE_LAUNCH;
      frame_start <= state == STATE_LAUNCH;
    end
  end

  // Count the bricks per axis
  // (dim - 1) * 1171 >> 13 equals floor((dim - 1) / 7) for every dimension up to 1024.
  logic [DIM_W-1:0] dim_x_last;
  logic [DIM_W-1:0] dim_y_last;
  logic [21:0]      scaled_x;
  logic [21:0]      scaled_y;

  assign dim_x_last = dim[0] - DIM_W'(1);
  assign dim_y_last = dim[1] - DIM_W'(1);
  assign scaled_x = dim_x_last * 22'd1171;
  assign scaled_y = dim_y_last * 22'd1171;

  // Hold the running frame's values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vol_base <= '0;
      nbx <= 8'd1;
      nby <= 8'd1;
      frame_beats_per_row <= 8'd4;
      frame_rows <= 11'd1;
      plane_error <= 1'b0;
    end else if (state == STATE_LAUNCH) begin
      vol_base <= {base_high, base_low};
      nbx <= 8'(scaled_x >> 13) + 8'd1;
      nby <= 8'(scaled_y >> 13) + 8'd1;
      frame_beats_per_row <= width[10:3];
      frame_rows <= height;
      plane_error <= reject;
    end
  end

endmodule
