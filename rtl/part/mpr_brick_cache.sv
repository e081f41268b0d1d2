// Brick cache

module mpr_brick_cache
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
  output logic [2:0][WEIGHT_W-1:0]     voxel_weight
);

  // The announcement arrives here 2 cycles after the pins, and writing starts one register later,
  // in the cycle in which beat 0 is on the pins.
  localparam int START_DELAY = FILL_LEAD - 3;
  localparam int BEAT_W = $clog2(BRICK_BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BRICK_BEATS - 1);

  logic [START_DELAY-1:0]                   start_valid;
  logic [START_DELAY-1:0][SLOT_W-1:0]       start_slot;
  logic                                     writing;
  logic [SLOT_W-1:0]                        write_slot;
  logic [BEAT_W-1:0]                        write_beat;

  logic [1:0]                               lane_even;
  logic [1:0]                               lane_odd;
  logic [1:0][1:0]                          row_y;
  logic [1:0][1:0]                          row_z;

  logic                                     bank_read;
  logic                                     bank_write;
  logic [BEAT_W-1:0]                        bank_beat;
  logic                                     brick_error;
  logic [3:0][BANK_ADDR_W-1:0]              bank_addr;
  logic                                     bank_valid;
  logic [5:0]                               bank_tag;
  logic                                     bank_inside;
  logic [1:0][1:0]                          bank_lane;
  logic [2:0]                               bank_parity;
  logic [2:0][WEIGHT_W-1:0]                 bank_weight;

  logic                                     data_valid;
  logic [5:0]                               data_tag;
  logic                                     data_inside;
  logic [1:0][1:0]                          data_lane;
  logic [2:0]                               data_parity;
  logic [2:0][WEIGHT_W-1:0]                 data_weight;

  logic [BANK_COUNT-1:0][BANK_DATA_W-1:0]   read_data;
  logic [BANK_COUNT-1:0][7:0]               bank_byte;
  logic [BANK_COUNT-1:0][7:0]               swap_x;
  logic [BANK_COUNT-1:0][7:0]               swap_y;
  logic [BANK_COUNT-1:0][7:0]               swap_z;

  // Wait out the lead from announcement to beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= '0;
    end else begin
      start_valid <= START_DELAY'({start_valid, fill_start});
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= (START_DELAY * SLOT_W)'({start_slot, fill_slot});
  end

  // Sequence the 16 beat writes of a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      if (start_valid[START_DELAY-1]) begin
        writing <= 1'b1;
      end else if (write_beat == LAST_BEAT) begin
        writing <= 1'b0;
      end
      fill_done <= writing && write_beat == LAST_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid[START_DELAY-1]) begin
      write_slot <= start_slot[START_DELAY-1];
      write_beat <= '0;
    end else begin
      write_beat <= write_beat + BEAT_W'(1);
    end
    fill_done_slot <= write_slot;
  end

  // The beat on the pins now is written into the banks in the next cycle
  assign fill_capture = writing;

  // Collect the error flag over the beats of the brick, for one event when its last beat is written
  always_ff @(posedge clk) begin
    if (bank_write) begin
      brick_error <= fill_error || (bank_beat != '0 && brick_error);
    end
  end

  assign fill_done_error = fill_done && (fill_error || brick_error);

  // Address each bank row of the read.
  // A bank whose parity differs from the base offset's holds the upper corner, one row or lane on.
  assign lane_odd = read_offset[0][2:1];
  assign lane_even = read_offset[0][2:1] + {1'b0, read_offset[0][0]};

  for (genvar parity = 0; parity < 2; parity++) begin : g_row
    assign row_y[parity] = read_offset[1][2:1] + {1'b0, read_offset[1][0] && parity == 0};
    assign row_z[parity] = read_offset[2][2:1] + {1'b0, read_offset[2][0] && parity == 0};
  end

  // Register the bank cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      bank_read <= read_valid && read_inside && !writing;
      bank_write <= writing;
      bank_valid <= read_valid;
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_address
    always_ff @(posedge clk) begin
      if (writing) begin
        bank_addr[row] <= {write_slot, write_beat};
      end else begin
        bank_addr[row] <= {read_slot, row_z[row / 2], row_y[row % 2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_beat <= write_beat;
    bank_tag <= read_tag;
    bank_inside <= read_inside;
    bank_lane <= {lane_odd, lane_even};
    bank_parity <= {read_offset[2][0], read_offset[1][0], read_offset[0][0]};
    bank_weight <= read_weight;
  end

  // Place the banks, one per corner parity
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic [BANK_DATA_W-1:0] write_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign write_data[8 * lane +: 8]
        = fill_data[8 * (16 * (bank / 4) + 8 * ((bank / 2) % 2) + bank % 2 + 2 * lane) +: 8];
    end

    mpr_sram_256x32 u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(bank_read),
      .write_en(bank_write),
      .addr(bank_addr[bank / 2]),
      .write_data(write_data),
      .read_data(read_data[bank])
    );
  end

  // Follow the read through the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= bank_tag;
    data_inside <= bank_inside;
    data_lane <= bank_lane;
    data_parity <= bank_parity;
    data_weight <= bank_weight;
  end

  // Select the byte lane of each bank
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_byte
    assign bank_byte[bank] = read_data[bank][8 * data_lane[bank % 2] +: 8];
  end

  // Swap bank pairs into corner order, one axis per stage
  for (genvar corner = 0; corner < BANK_COUNT; corner++) begin : g_swap
    assign swap_x[corner] = data_parity[0] ? bank_byte[corner ^ 1] : bank_byte[corner];
    assign swap_y[corner] = data_parity[1] ? swap_x[corner ^ 2] : swap_x[corner];
    assign swap_z[corner] = data_parity[2] ? swap_y[corner ^ 4] : swap_y[corner];
  end

  // Register the corners, with zeros for a sample outside the volume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voxel_valid <= 1'b0;
    end else begin
      voxel_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    voxel_tag <= data_tag;
    voxel <= data_inside ? swap_z : '0;
    voxel_weight <= data_weight;
  end

  // Check the bank cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && writing))
      else $error("bank read and fill write in one bank cycle");
    end
    if (rst_n && bank_write) begin
      assert (fill_valid && fill_beat == bank_beat)
      else $error("fill beat %0d expected, found valid %b beat %0d", bank_beat, fill_valid, fill_beat);
    end
  end

endmodule
