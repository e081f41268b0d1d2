// Trilinear interpolator

module mpr_trilinear (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_tag,
  input  logic [63:0] in_voxel,
  input  logic [7:0]  in_fx,
  input  logic [7:0]  in_fy,
  input  logic [7:0]  in_fz,
  output logic        out_valid,
  output logic [5:0]  out_tag,
  output logic [7:0]  out_sample
);

  // Interpolate along x
  logic [15:0] x_lerp [4];

  for (genvar edge_index = 0; edge_index < 4; edge_index++) begin : g_x_lerp
    logic        [7:0]  low;
    logic        [7:0]  high;
    logic signed [8:0]  difference;
    logic signed [17:0] product;

    assign low = in_voxel[16*edge_index +: 8];
    assign high = in_voxel[16*edge_index + 8 +: 8];
    assign difference = $signed({1'b0, high}) - $signed({1'b0, low});
    assign product = difference * $signed({1'b0, in_fx});
    assign x_lerp[edge_index] = 16'($signed({2'b00, low, 8'h00}) + product);
  end

  logic [15:0] x_stage [4];
  logic [7:0]  x_fy;
  logic [7:0]  x_fz;
  logic [5:0]  x_tag;
  logic        x_valid;

  always_ff @(posedge clk) begin
    x_stage <= x_lerp;
    x_fy <= in_fy;
    x_fz <= in_fz;
    x_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= in_valid;
    end
  end

  // Interpolate along y
  logic [23:0] y_lerp [2];

  for (genvar face_index = 0; face_index < 2; face_index++) begin : g_y_lerp
    logic        [15:0] low;
    logic        [15:0] high;
    logic signed [16:0] difference;
    logic signed [25:0] product;

    assign low = x_stage[2*face_index];
    assign high = x_stage[2*face_index + 1];
    assign difference = $signed({1'b0, high}) - $signed({1'b0, low});
    assign product = difference * $signed({1'b0, x_fy});
    assign y_lerp[face_index] = 24'($signed({2'b00, low, 8'h00}) + product);
  end

  logic [23:0] y_stage [2];
  logic [7:0]  y_fz;
  logic [5:0]  y_tag;
  logic        y_valid;

  always_ff @(posedge clk) begin
    y_stage <= y_lerp;
    y_fz <= x_fz;
    y_tag <= x_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_valid;
    end
  end

  // Interpolate along z and round
  logic signed [24:0] z_difference;
  logic signed [33:0] z_product;
  logic signed [33:0] z_sum;

  assign z_difference = $signed({1'b0, y_stage[1]}) - $signed({1'b0, y_stage[0]});
  assign z_product = z_difference * $signed({1'b0, y_fz});

  // Add the rounding constant inside the lerp sum
  assign z_sum = $signed({2'b00, y_stage[0], 8'h00}) + z_product + 34'sd8388608;

  always_ff @(posedge clk) begin
    out_sample <= 8'(z_sum >> 24);
    out_tag <= y_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= y_valid;
    end
  end

endmodule
