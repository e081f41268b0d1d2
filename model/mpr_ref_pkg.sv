// Oise-MPR reference model

package mpr_ref_pkg;

  import mpr_pkg::*;

  // frame description
  typedef struct packed {
    logic [39:0] base;
    logic [10:0] dim_x;
    logic [10:0] dim_y;
    logic [10:0] dim_z;
    logic [31:0] origin_x;
    logic [31:0] origin_y;
    logic [31:0] origin_z;
    logic [31:0] u_x;
    logic [31:0] u_y;
    logic [31:0] u_z;
    logic [31:0] v_x;
    logic [31:0] v_y;
    logic [31:0] v_z;
    logic [31:0] n_x;
    logic [31:0] n_y;
    logic [31:0] n_z;
    logic [10:0] width;
    logic [10:0] height;
    logic [4:0]  depth;
    logic        maximum;
    logic        blank;
    logic [1:0]  volume_kind;
    logic [31:0] seed;
  } frame_t;

  localparam logic [1:0] VOLUME_NOISE = 2'd0;
  localparam logic [1:0] VOLUME_RAMP = 2'd1;

  localparam longint ONE = 64'sd65536;
  localparam longint COORD_MIN = -64'sd4096 * ONE;
  localparam longint COORD_MAX = 64'sd4096 * ONE - 1;

  localparam int PART_REGISTERS = 21;

  // bricks, one entry each
  typedef bit brick_set_t [logic [23:0]];

  // Q13.16 register values
  function automatic longint coord_value(logic [31:0] register_value);
    logic signed [28:0] field;
    field = register_value[28:0];
    return longint'(field);
  endfunction

  function automatic logic [31:0] coord_register(longint value);
    logic [28:0] field;
    field = value[28:0];
    return {{3{field[28]}}, field};
  endfunction

  function automatic longint from_voxels(real voxels);
    return longint'($floor(voxels * 65536.0 + 0.5));
  endfunction

  // inside test and sample split
  function automatic bit sample_inside(longint coordinate, logic [10:0] dimension);
    return coordinate >= 0 && coordinate <= (longint'(dimension) - 1) * ONE;
  endfunction

  function automatic bit point_inside(longint x, longint y, longint z, frame_t frame);
    return sample_inside(x, frame.dim_x) && sample_inside(y, frame.dim_y)
           && sample_inside(z, frame.dim_z);
  endfunction

  function automatic int voxel_index(longint coordinate);
    return int'(coordinate >>> 16);
  endfunction

  function automatic logic [7:0] weight(longint coordinate);
    return coordinate[15:8];
  endfunction

  // bricks
  function automatic int brick_index(int index);
    return index / 7;
  endfunction

  function automatic int brick_offset(int index);
    return index - 7 * (index / 7);
  endfunction

  function automatic int bricks_per_axis(logic [10:0] dimension);
    return (int'(dimension) - 1) / 7 + 1;
  endfunction

  function automatic logic [23:0] brick_tag(int brick_x, int brick_y, int brick_z);
    logic [7:0] field_x;
    logic [7:0] field_y;
    logic [7:0] field_z;
    field_x = brick_x[7:0];
    field_y = brick_y[7:0];
    field_z = brick_z[7:0];
    return {field_z, field_y, field_x};
  endfunction

  function automatic logic [23:0] point_brick(longint x, longint y, longint z);
    return brick_tag(brick_index(voxel_index(x)), brick_index(voxel_index(y)),
                     brick_index(voxel_index(z)));
  endfunction

  function automatic longint brick_number(logic [23:0] tag, frame_t frame);
    longint count_x;
    longint count_y;
    count_x = longint'(bricks_per_axis(frame.dim_x));
    count_y = longint'(bricks_per_axis(frame.dim_y));
    return longint'(tag[7:0]) + count_x * (longint'(tag[15:8]) + count_y * longint'(tag[23:16]));
  endfunction

  function automatic logic [39:0] brick_address(logic [23:0] tag, frame_t frame);
    logic [39:0] aligned;
    aligned = {frame.base[39:9], 9'd0};
    return aligned + 40'(512 * brick_number(tag, frame));
  endfunction

  // Bricks lie in number order from the base, so the tag follows from the offset.
  function automatic logic [23:0] address_brick(logic [39:0] address, frame_t frame);
    logic [39:0] offset;
    longint number;
    longint count_x;
    longint count_y;
    count_x = longint'(bricks_per_axis(frame.dim_x));
    count_y = longint'(bricks_per_axis(frame.dim_y));
    offset = address - {frame.base[39:9], 9'd0};
    number = longint'(offset[39:9]);
    return brick_tag(int'(number % count_x), int'((number / count_x) % count_y),
                     int'(number / (count_x * count_y)));
  endfunction

  // brick byte layout
  function automatic int brick_beat(int local_x, int local_y, int local_z);
    return 4 * (local_z >> 1) + (local_y >> 1);
  endfunction

  function automatic int brick_byte(int local_x, int local_y, int local_z);
    return 16 * (local_z & 1) + 8 * (local_y & 1) + local_x;
  endfunction

  // frame geometry in unbounded integers
  function automatic longint frame_coord(longint origin, longint step_u, longint step_v,
                                         longint step_n, int row, int column, int sample);
    return origin + longint'(column) * step_u + longint'(row) * step_v + longint'(sample) * step_n;
  endfunction

  function automatic longint frame_x(frame_t frame, int row, int column, int sample);
    return frame_coord(coord_value(frame.origin_x), coord_value(frame.u_x), coord_value(frame.v_x),
                       coord_value(frame.n_x), row, column, sample);
  endfunction

  function automatic longint frame_y(frame_t frame, int row, int column, int sample);
    return frame_coord(coord_value(frame.origin_y), coord_value(frame.u_y), coord_value(frame.v_y),
                       coord_value(frame.n_y), row, column, sample);
  endfunction

  function automatic longint frame_z(frame_t frame, int row, int column, int sample);
    return frame_coord(coord_value(frame.origin_z), coord_value(frame.u_z), coord_value(frame.v_z),
                       coord_value(frame.n_z), row, column, sample);
  endfunction

  // slab
  function automatic logic [7:0] slab_average(int sum, int depth);
    return 8'((sum + depth / 2) / depth);
  endfunction

  function automatic logic [7:0] slab_maximum(logic [7:0] current, logic [7:0] sample);
    return sample > current ? sample : current;
  endfunction

  // partition layout
  function automatic logic [4:0] part_register_address(int index);
    case (index)
      0: return CFG_START_X;
      1: return CFG_START_Y;
      2: return CFG_START_Z;
      3: return CFG_U_X;
      4: return CFG_U_Y;
      5: return CFG_U_Z;
      6: return CFG_V_X;
      7: return CFG_V_Y;
      8: return CFG_V_Z;
      9: return CFG_GROUP_STEP_X;
      10: return CFG_GROUP_STEP_Y;
      11: return CFG_GROUP_STEP_Z;
      12: return CFG_N_X;
      13: return CFG_N_Y;
      14: return CFG_N_Z;
      15: return CFG_DIM_X;
      16: return CFG_DIM_Y;
      17: return CFG_DIM_Z;
      18: return CFG_GROUPS;
      19: return CFG_ROWS;
      default: return CFG_SLAB;
    endcase
  endfunction

  // Partition k computes columns 32g + 8k + i of each row.
  function automatic int part_column(int part, int group, int pixel);
    return 32 * group + 8 * part + pixel;
  endfunction

  function automatic int part_pixels(frame_t frame);
    return int'(frame.width) / 4 * int'(frame.height);
  endfunction

  // Keep the arithmetic in a class so that a simulator compiles each function once instead of
  // inlining it at every call.
  class arithmetic;

    static function automatic logic [7:0] voxel(logic [1:0] kind, logic [31:0] seed, int x, int y,
                                                int z);
      logic [31:0] hash;
      if (kind == VOLUME_RAMP) begin
        hash = seed + 32'(x) + 32'(2 * y) + 32'(3 * z);
        return hash[7:0];
      end
      hash = seed ^ (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77) ^ (32'(z) * 32'hC2B2_AE3D);
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2C1B_3C6D;
      hash = hash ^ (hash >> 12);
      hash = hash * 32'h297A_2D39;
      hash = hash ^ (hash >> 15);
      return hash[7:0];
    endfunction

    // Beat b holds local z 2(b>>2) and 2(b>>2)+1, local y 2(b&3) and 2(b&3)+1.
    static function automatic logic [255:0] brick_beat_data(logic [1:0] kind, logic [31:0] seed,
                                                            logic [23:0] tag, int beat);
      logic [255:0] data;
      int local_x;
      int local_y;
      int local_z;
      for (int position = 0; position < 32; position++) begin
        local_x = position & 7;
        local_y = 2 * (beat & 3) + ((position >> 3) & 1);
        local_z = 2 * (beat >> 2) + ((position >> 4) & 1);
        data[8*position +: 8] = voxel(kind, seed, 7 * int'(tag[7:0]) + local_x,
                                      7 * int'(tag[15:8]) + local_y,
                                      7 * int'(tag[23:16]) + local_z);
      end
      return data;
    endfunction

    static function automatic logic [7:0] trilinear(logic [63:0] corners, logic [7:0] fraction_x,
                                                    logic [7:0] fraction_y, logic [7:0] fraction_z);
      longint corner [8];
      longint along_x [4];
      longint along_y [2];
      longint along_z;
      longint result;
      for (int k = 0; k < 8; k++) begin
        corner[k] = longint'(corners[8*k +: 8]);
      end
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        along_x[edge_index] = (corner[2*edge_index] <<< 8)
            + (corner[2*edge_index + 1] - corner[2*edge_index]) * longint'(fraction_x);
      end
      for (int face = 0; face < 2; face++) begin
        along_y[face] = (along_x[2*face] <<< 8)
                        + (along_x[2*face + 1] - along_x[2*face]) * longint'(fraction_y);
      end
      along_z = (along_y[0] <<< 8) + (along_y[1] - along_y[0]) * longint'(fraction_z);
      result = (along_z + (64'sd1 <<< 23)) >>> 24;
      return result[7:0];
    endfunction

    static function automatic logic [63:0] corner_voxels(frame_t frame, int x, int y, int z);
      logic [63:0] corners;
      for (int k = 0; k < 8; k++) begin
        corners[8*k +: 8] = voxel(frame.volume_kind, frame.seed, x + (k & 1), y + ((k >> 1) & 1),
                                  z + ((k >> 2) & 1));
      end
      return corners;
    endfunction

    static function automatic logic [7:0] sample_value(frame_t frame, longint x, longint y,
                                                       longint z);
      if (frame.blank || !point_inside(x, y, z, frame)) begin
        return 8'd0;
      end
      return trilinear(corner_voxels(frame, voxel_index(x), voxel_index(y), voxel_index(z)),
                       weight(x), weight(y), weight(z));
    endfunction

    static function automatic logic [7:0] frame_pixel(frame_t frame, int row, int column);
      int depth;
      int sum;
      logic [7:0] sample;
      logic [7:0] largest;
      depth = int'(frame.depth);
      sum = 0;
      largest = 8'd0;
      for (int index = 0; index < depth; index++) begin
        sample = sample_value(frame, frame_x(frame, row, column, index),
                              frame_y(frame, row, column, index), frame_z(frame, row, column, index));
        sum += int'(sample);
        largest = slab_maximum(largest, sample);
      end
      return frame.maximum ? largest : slab_average(sum, depth);
    endfunction

    static function automatic bit extreme_outside(longint origin, longint step_u, longint step_v,
                                                  longint step_n, frame_t frame);
      longint value;
      for (int corner = 0; corner < 8; corner++) begin
        value = frame_coord(origin, step_u, step_v, step_n,
                            (corner & 2) != 0 ? int'(frame.height) - 1 : 0,
                            (corner & 1) != 0 ? int'(frame.width) - 1 : 0,
                            (corner & 4) != 0 ? int'(frame.depth) - 1 : 0);
        if (value < COORD_MIN || value > COORD_MAX) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function automatic bit plane_rejected(frame_t frame);
      return extreme_outside(coord_value(frame.origin_x), coord_value(frame.u_x),
                             coord_value(frame.v_x), coord_value(frame.n_x), frame)
             || extreme_outside(coord_value(frame.origin_y), coord_value(frame.u_y),
                                coord_value(frame.v_y), coord_value(frame.n_y), frame)
             || extreme_outside(coord_value(frame.origin_z), coord_value(frame.u_z),
                                coord_value(frame.v_z), coord_value(frame.n_z), frame);
    endfunction

    static function automatic logic [31:0] part_register(frame_t frame, int part,
                                                         logic [4:0] address);
      longint start_x;
      longint start_y;
      longint start_z;
      bit blank;
      start_x = coord_value(frame.origin_x) + longint'(8 * part) * coord_value(frame.u_x);
      start_y = coord_value(frame.origin_y) + longint'(8 * part) * coord_value(frame.u_y);
      start_z = coord_value(frame.origin_z) + longint'(8 * part) * coord_value(frame.u_z);
      blank = frame.blank || plane_rejected(frame);
      case (address)
        CFG_START_X: return coord_register(start_x);
        CFG_START_Y: return coord_register(start_y);
        CFG_START_Z: return coord_register(start_z);
        CFG_U_X: return coord_register(coord_value(frame.u_x));
        CFG_U_Y: return coord_register(coord_value(frame.u_y));
        CFG_U_Z: return coord_register(coord_value(frame.u_z));
        CFG_V_X: return coord_register(coord_value(frame.v_x));
        CFG_V_Y: return coord_register(coord_value(frame.v_y));
        CFG_V_Z: return coord_register(coord_value(frame.v_z));
        CFG_GROUP_STEP_X: return coord_register(32 * coord_value(frame.u_x));
        CFG_GROUP_STEP_Y: return coord_register(32 * coord_value(frame.u_y));
        CFG_GROUP_STEP_Z: return coord_register(32 * coord_value(frame.u_z));
        CFG_N_X: return coord_register(coord_value(frame.n_x));
        CFG_N_Y: return coord_register(coord_value(frame.n_y));
        CFG_N_Z: return coord_register(coord_value(frame.n_z));
        CFG_DIM_X: return {21'd0, frame.dim_x};
        CFG_DIM_Y: return {21'd0, frame.dim_y};
        CFG_DIM_Z: return {21'd0, frame.dim_z};
        CFG_GROUPS: return 32'(int'(frame.width) / 32);
        CFG_ROWS: return {21'd0, frame.height};
        CFG_SLAB: return {22'd0, blank, frame.maximum, 3'd0, frame.depth};
        default: return 32'd0;
      endcase
    endfunction

    static function automatic int row_bricks(frame_t frame, int row);
      bit seen [logic [23:0]];
      longint x;
      longint y;
      longint z;
      if (frame.blank || plane_rejected(frame)) begin
        return 0;
      end
      for (int column = 0; column < int'(frame.width); column++) begin
        for (int sample = 0; sample < int'(frame.depth); sample++) begin
          x = frame_x(frame, row, column, sample);
          y = frame_y(frame, row, column, sample);
          z = frame_z(frame, row, column, sample);
          if (point_inside(x, y, z, frame)) begin
            seen[point_brick(x, y, z)] = 1'b1;
          end
        end
      end
      return seen.num();
    endfunction

    static function automatic bit frame_reads(frame_t frame, bit kept, inout brick_set_t staged,
                                              output brick_set_t reads);
      logic [PARTITIONS-1:0] owners [logic [23:0]];
      int part_bricks [PARTITIONS];
      logic [23:0] brick;
      int part;
      bit once;
      longint x;
      longint y;
      longint z;
      if (!kept) begin
        staged.delete();
      end
      reads.delete();
      part_bricks = '{default: 0};

      // collect the bricks of each partition
      if (!frame.blank && !plane_rejected(frame)) begin
        for (int row = 0; row < int'(frame.height); row++) begin
          for (int column = 0; column < int'(frame.width); column++) begin
            part = column / GROUP_PIXELS % PARTITIONS;
            for (int sample = 0; sample < int'(frame.depth); sample++) begin
              x = frame_x(frame, row, column, sample);
              y = frame_y(frame, row, column, sample);
              z = frame_z(frame, row, column, sample);
              if (point_inside(x, y, z, frame)) begin
                brick = point_brick(x, y, z);
                if (!owners.exists(brick)) begin
                  owners[brick] = '0;
                end
                if (!owners[brick][part]) begin
                  part_bricks[part]++;
                end
                owners[brick][part] = 1'b1;
              end
            end
          end
        end
      end

      // A partition that needs at most 16 bricks asks for each of them once.
      once = staged.num() == 0;
      foreach (part_bricks[index]) begin
        if (part_bricks[index] > TAG_ENTRIES) begin
          once = 1'b0;
        end
      end
      foreach (owners[key]) begin
        if (!$onehot(owners[key])) begin
          once = 1'b0;
        end
        if (!staged.exists(key)) begin
          reads[key] = 1'b1;
        end
      end

      // No staged brick is replaced while the old and the new bricks fit in the slots together.
      foreach (owners[key]) begin
        staged[key] = 1'b1;
      end
      return once || staged.num() <= STAGING_SLOTS;
    endfunction

  endclass

  // volume
  function automatic logic [7:0] voxel(logic [1:0] kind, logic [31:0] seed, int x, int y, int z);
    return arithmetic::voxel(kind, seed, x, y, z);
  endfunction

  function automatic logic [7:0] frame_voxel(frame_t frame, int x, int y, int z);
    return arithmetic::voxel(frame.volume_kind, frame.seed, x, y, z);
  endfunction

  function automatic logic [255:0] brick_beat_data(logic [1:0] kind, logic [31:0] seed,
                                                   logic [23:0] tag, int beat);
    return arithmetic::brick_beat_data(kind, seed, tag, beat);
  endfunction

  // samples and pixels
  function automatic logic [7:0] trilinear(logic [63:0] corners, logic [7:0] fraction_x,
                                           logic [7:0] fraction_y, logic [7:0] fraction_z);
    return arithmetic::trilinear(corners, fraction_x, fraction_y, fraction_z);
  endfunction

  function automatic logic [7:0] sample_value(frame_t frame, longint x, longint y, longint z);
    return arithmetic::sample_value(frame, x, y, z);
  endfunction

  function automatic logic [7:0] frame_sample(frame_t frame, int row, int column, int sample);
    return arithmetic::sample_value(frame, frame_x(frame, row, column, sample),
                                    frame_y(frame, row, column, sample),
                                    frame_z(frame, row, column, sample));
  endfunction

  function automatic logic [7:0] frame_pixel(frame_t frame, int row, int column);
    return arithmetic::frame_pixel(frame, row, column);
  endfunction

  // plane check of the eight extreme points
  function automatic bit plane_rejected(frame_t frame);
    return arithmetic::plane_rejected(frame);
  endfunction

  // partition configuration
  function automatic logic [31:0] part_register(frame_t frame, int part, logic [4:0] address);
    return arithmetic::part_register(frame, part, address);
  endfunction

  // AXI bound of a frame that misses: one 16-beat burst for each brick that a row touches
  function automatic int row_bricks(frame_t frame, int row);
    return arithmetic::row_bricks(frame, row);
  endfunction

  function automatic longint frame_bricks(frame_t frame);
    longint total;
    total = 0;
    for (int row = 0; row < int'(frame.height); row++) begin
      total += longint'(arithmetic::row_bricks(frame, row));
    end
    return total;
  endfunction

  function automatic longint frame_axi_beats(frame_t frame);
    return 16 * frame_bricks(frame);
  endfunction

  // The engine cannot finish a frame faster than its AXI beats or its samples allow.
  function automatic longint frame_cycle_bound(frame_t frame);
    longint samples;
    longint beats;
    samples = longint'(frame.width) * longint'(frame.height) * longint'(frame.depth) / 4;
    beats = frame_axi_beats(frame);
    return beats > samples ? beats : samples;
  endfunction

  // staging across frame starts
  // In the parity-protected engine a frame with INJECT_STAGING keeps nothing, and a staging parity
  // error counts as a read error.
  function automatic bit staging_kept(bit keep, bit volume_written, bit read_error_seen,
                                      bit inject_staging = 1'b0);
    return keep && !volume_written && !read_error_seen && !inject_staging;
  endfunction

  // parity-protected engine: register fields
  localparam logic [7:0] PARITY_CTRL_ADDRESS = 8'h18;
  localparam int INJECT_BANK_FIELD = 0;
  localparam int INJECT_STAGING_FIELD = 1;
  localparam int SLAB_INJECT_BANK_FIELD = 10;

  // Lane j of bank p holds byte 16*pz + 8*py + px + 2*j of a fill beat
  function automatic logic [31:0] bank_data_word(logic [255:0] beat, int bank);
    logic [31:0] word;
    int base;
    base = 16 * ((bank >> 2) & 1) + 8 * ((bank >> 1) & 1) + (bank & 1);
    for (int lane = 0; lane < 4; lane++) begin
      word[8*lane +: 8] = beat[8*(base + 2*lane) +: 8];
    end
    return word;
  endfunction

  // Even parity of bytes 0 and 1 in bit 0, of bytes 2 and 3 in bit 1
  function automatic logic [1:0] bank_parity(logic [31:0] word);
    return {^word[31:16], ^word[15:0]};
  endfunction

  // A bank word as stored, with both parity bits inverted under INJECT_BANK
  function automatic logic [33:0] bank_word(logic [255:0] beat, int bank, bit inject);
    logic [31:0] data;
    data = bank_data_word(beat, bank);
    return {bank_parity(data) ^ {2{inject}}, data};
  endfunction

  // Even parity of byte k of a staging beat in bit k
  function automatic logic [31:0] beat_parity(logic [255:0] beat);
    logic [31:0] parity;
    for (int index = 0; index < 32; index++) begin
      parity[index] = ^beat[8*index +: 8];
    end
    return parity;
  endfunction

  // The checks: a group fails when it holds an odd number of ones with its parity bit
  function automatic bit bank_word_fails(logic [33:0] word);
    return (^{word[32], word[15:0]}) || (^{word[33], word[31:16]});
  endfunction

  function automatic bit staging_beat_fails(logic [255:0] beat, logic [31:0] parity);
    return beat_parity(beat) != parity;
  endfunction

  // An upset is found when it flips an odd number of bits in some group
  function automatic bit bank_upset_found(logic [33:0] flips);
    return bank_word_fails(flips);
  endfunction

  function automatic bit staging_upset_found(logic [255:0] data_flips, logic [31:0] parity_flips);
    return staging_beat_fails(data_flips, parity_flips);
  endfunction

  // The local voxel that lane j of bank p holds at a beat, and that byte k of a staging beat holds
  function automatic void bank_voxel(int bank, int beat, int lane, output int local_x, output int local_y,
                                     output int local_z);
    local_x = 2 * lane + (bank & 1);
    local_y = 2 * (beat & 3) + ((bank >> 1) & 1);
    local_z = 2 * (beat >> 2) + ((bank >> 2) & 1);
  endfunction

  function automatic void beat_voxel(int beat, int position, output int local_x, output int local_y,
                                     output int local_z);
    local_x = position & 7;
    local_y = 2 * (beat & 3) + ((position >> 3) & 1);
    local_z = 2 * (beat >> 2) + ((position >> 4) & 1);
  endfunction

  // A pixel as computed from a copy of brick tag whose local voxel (local_x, local_y, local_z) has
  // changed by flips. Samples in other bricks read their own copies, so only samples of that brick
  // see the change. This is the outcome of an upset that the parity checks do not find.
  function automatic logic [7:0] upset_pixel(frame_t frame, int row, int column, logic [23:0] tag,
                                             int local_x, int local_y, int local_z, logic [7:0] flips);
    int depth;
    int sum;
    longint x;
    longint y;
    longint z;
    logic [63:0] corners;
    logic [7:0] sample;
    logic [7:0] largest;
    depth = int'(frame.depth);
    sum = 0;
    largest = 8'd0;
    for (int index = 0; index < depth; index++) begin
      x = frame_x(frame, row, column, index);
      y = frame_y(frame, row, column, index);
      z = frame_z(frame, row, column, index);
      if (frame.blank || !point_inside(x, y, z, frame)) begin
        sample = 8'd0;
      end else begin
        corners = arithmetic::corner_voxels(frame, voxel_index(x), voxel_index(y), voxel_index(z));
        if (point_brick(x, y, z) == tag) begin
          for (int k = 0; k < 8; k++) begin
            if (voxel_index(x) + (k & 1) == 7 * int'(tag[7:0]) + local_x
                && voxel_index(y) + ((k >> 1) & 1) == 7 * int'(tag[15:8]) + local_y
                && voxel_index(z) + ((k >> 2) & 1) == 7 * int'(tag[23:16]) + local_z) begin
              corners[8*k +: 8] = corners[8*k +: 8] ^ flips;
            end
          end
        end
        sample = arithmetic::trilinear(corners, weight(x), weight(y), weight(z));
      end
      sum += int'(sample);
      largest = slab_maximum(largest, sample);
    end
    return frame.maximum ? largest : slab_average(sum, depth);
  endfunction

  // Beats that carry fill_error in a broadcast of a slot whose check first fails at beat first.
  // The broadcast in flight carries it from that beat on, and every later one on all 16 beats.
  function automatic logic [15:0] staging_error_beats(int first, bit later);
    logic [15:0] beats;
    for (int beat = 0; beat < 16; beat++) begin
      beats[beat] = later || beat >= first;
    end
    return beats;
  endfunction

  // Give the bricks that a frame reads from the bricks staged at its start, and leave in staged those
  // that can be staged at its end. A return of 1 means that each brick in reads is read exactly once
  // and no other brick is read, unless a reset cuts the frame or a read ID is still stale. With 0, each
  // brick in reads is read at least once and others may be read too. A staged set of more than 32
  // keeps the next kept frame inexact.
  function automatic bit frame_reads(frame_t frame, bit kept, inout brick_set_t staged,
                                     output brick_set_t reads);
    return arithmetic::frame_reads(frame, kept, staged, reads);
  endfunction

endpackage
