// Slab accumulator

module mpr_slab_accumulator (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] depth,
  input  logic       mode,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_sample,
  input  logic       in_last,
  input  logic       in_eog,
  input  logic       in_eof,
  output logic       res_valid,
  input  logic       res_ready,
  output logic [7:0] res_pixel,
  output logic       res_eog,
  output logic       res_eof
);

  localparam logic MODE_MAXIMUM = 1'b1;

  logic        result_advance;
  logic        sample_taken;
  logic        pixel_open;
  logic [15:0] depth_reciprocal;
  logic [15:0] reciprocal;
  logic [14:0] rounding;
  logic [22:0] partial;
  logic [22:0] total;
  logic        done_valid;
  logic [7:0]  done_pixel;
  logic        done_eog;
  logic        done_eof;

  assign result_advance = !res_valid || res_ready;
  assign in_ready = !done_valid || result_advance;
  assign sample_taken = in_valid && in_ready;

  // Look up the reciprocal of the depth
  always_comb begin
    case (depth)
      5'd1: depth_reciprocal = 16'd32768;
      5'd2: depth_reciprocal = 16'd16384;
      5'd3: depth_reciprocal = 16'd10923;
      5'd4: depth_reciprocal = 16'd8192;
      5'd5: depth_reciprocal = 16'd6554;
      5'd6: depth_reciprocal = 16'd5462;
      5'd7: depth_reciprocal = 16'd4682;
      5'd8: depth_reciprocal = 16'd4096;
      5'd9: depth_reciprocal = 16'd3641;
      5'd10: depth_reciprocal = 16'd3277;
      5'd11: depth_reciprocal = 16'd2979;
      5'd12: depth_reciprocal = 16'd2731;
      5'd13: depth_reciprocal = 16'd2521;
      5'd14: depth_reciprocal = 16'd2341;
      5'd15: depth_reciprocal = 16'd2185;
      5'd16: depth_reciprocal = 16'd2048;
      default: depth_reciprocal = 16'd32768;
    endcase
  end

  // Register the scale factors.
  // The depth changes only at frame start, many cycles before the first sample, so the lookup is kept
  // off the sample path.
  always_ff @(posedge clk) begin
    reciprocal <= depth_reciprocal;
    rounding <= 15'(depth[4:1] * depth_reciprocal);
  end

  // Scale and add the sample, or compare it.
  // Each sample is multiplied by ceil(2^15 / depth) as it arrives, and the sum starts from
  // floor(depth / 2) times that factor, which is below 2^15. Bits 22 to 15 of the final sum are then the
  // rounded mean, exactly, for every sum up to 16 * 255 + 8, and the sum stays below 2^23.
  always_comb begin
    if (mode == MODE_MAXIMUM) begin
      if (pixel_open && partial[7:0] > in_sample) begin
        total = partial;
      end else begin
        total = {15'h0000, in_sample};
      end
    end else begin
      total = (pixel_open ? partial : {8'h00, rounding}) + 23'(in_sample * reciprocal);
    end
  end

  always_ff @(posedge clk) begin
    if (sample_taken && !in_last) begin
      partial <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_open <= 1'b0;
    end else if (sample_taken) begin
      pixel_open <= !in_last;
    end
  end

  // Hold the finished pixel
  always_ff @(posedge clk) begin
    if (sample_taken && in_last) begin
      done_pixel <= mode == MODE_MAXIMUM ? total[7:0] : total[22:15];
      done_eog <= in_eog;
      done_eof <= in_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else if (sample_taken && in_last) begin
      done_valid <= 1'b1;
    end else if (result_advance) begin
      done_valid <= 1'b0;
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (done_valid && result_advance) begin
      res_pixel <= done_pixel;
      res_eog <= done_eog;
      res_eof <= done_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_advance) begin
      res_valid <= done_valid;
    end
  end

endmodule
