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
  logic [11:0] partial;
  logic [11:0] total;
  logic        done_valid;
  logic [11:0] done_value;
  logic        done_eog;
  logic        done_eof;

  assign result_advance = !res_valid || res_ready;
  assign in_ready = !done_valid || result_advance;
  assign sample_taken = in_valid && in_ready;

  // Add or compare the sample
  // The sum starts from floor(depth / 2), so that the division below rounds to nearest.
  always_comb begin
    if (mode == MODE_MAXIMUM) begin
      if (pixel_open && partial[7:0] > in_sample) begin
        total = partial;
      end else begin
        total = {4'h0, in_sample};
      end
    end else if (pixel_open) begin
      total = partial + {4'h0, in_sample};
    end else begin
      total = {8'h00, depth[4:1]} + {4'h0, in_sample};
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
      done_value <= total;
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

  // Look up the reciprocal of the depth
  // The quotient (sum * ceil(2^15 / depth)) >> 15 is exact for every sum up to 16 * 255 + 8.
  logic [15:0] reciprocal;

  always_comb begin
    case (depth)
      5'd1: reciprocal = 16'd32768;
      5'd2: reciprocal = 16'd16384;
      5'd3: reciprocal = 16'd10923;
      5'd4: reciprocal = 16'd8192;
      5'd5: reciprocal = 16'd6554;
      5'd6: reciprocal = 16'd5462;
      5'd7: reciprocal = 16'd4682;
      5'd8: reciprocal = 16'd4096;
      5'd9: reciprocal = 16'd3641;
      5'd10: reciprocal = 16'd3277;
      5'd11: reciprocal = 16'd2979;
      5'd12: reciprocal = 16'd2731;
      5'd13: reciprocal = 16'd2521;
      5'd14: reciprocal = 16'd2341;
      5'd15: reciprocal = 16'd2185;
      5'd16: reciprocal = 16'd2048;
      default: reciprocal = 16'd32768;
    endcase
  end

  // Divide or pass the maximum
  logic [27:0] scaled;
  logic [7:0]  pixel;

  assign scaled = done_value * reciprocal;

  always_comb begin
    if (mode == MODE_MAXIMUM) begin
      pixel = done_value[7:0];
    end else begin
      pixel = 8'(scaled >> 15);
    end
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (done_valid && result_advance) begin
      res_pixel <= pixel;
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
