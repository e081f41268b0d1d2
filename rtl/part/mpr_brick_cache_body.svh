// Brick cache body, shared by both engines

  // The announcement arrives here 2 cycles after the pins, and writing starts one register later,
  // in the cycle in which beat 0 is on the pins.
  localparam int START_DELAY = FILL_LEAD - 3;
  localparam int BEAT_W = $clog2(BRICK_BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(BRICK_BEATS - 1);
  localparam int WORD_W = PARITY ? BANK_DATA_W + 2 : BANK_DATA_W;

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
  logic                                     bank_last;
  logic [BEAT_W-1:0]                        bank_beat;
  logic                                     beat_write;
  logic                                     brick_whole;
  logic                                     brick_error;
  logic [3:0][BANK_ADDR_W-1:0]              bank_addr;
  logic [3:0][BANK_ADDR_W-1:0]              bank_word;
  logic [3:0]                               pair_write;
  logic [3:0]                               pair_beat_write;
  logic                                     bank_valid;
  logic [5:0]                               bank_tag;
  logic                                     bank_inside;
  logic [1:0][1:0]                          bank_lane;
  logic [2:0]                               bank_parity;
  logic [2:0][WEIGHT_W-1:0]                 bank_weight;

  logic                                     data_valid;
  logic [5:0]                               data_tag;
  logic [3:0]                               data_inside;
  logic [BANK_COUNT-1:0][3:0]               data_lane;
  logic [3:0][2:0]                          data_parity;
  logic [2:0][WEIGHT_W-1:0]                 data_weight;

  logic [BANK_COUNT-1:0][WORD_W-1:0]        read_data;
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

  // Sequence the 16 beat cycles of a fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (start_valid[START_DELAY-1]) begin
      writing <= 1'b1;
    end else if (write_beat == LAST_BEAT) begin
      writing <= 1'b0;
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

  // Write a beat only if it is on the bus in its cycle.
  // A core reset reaches the top's fill bus a few cycles before this partition, so a broadcast can stop
  // in mid-brick. Its slot then never completes, and the partition's own reset clears it.
  assign beat_write = bank_write && fill_valid;

  always_ff @(posedge clk) begin
    if (bank_write) begin
      brick_whole <= fill_valid && (bank_beat == '0 || brick_whole);
      brick_error <= fill_error || (bank_beat != '0 && brick_error);
    end
  end

  assign fill_done = bank_last && fill_valid && brick_whole;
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
      bank_last <= 1'b0;
      bank_valid <= 1'b0;
    end else begin
      bank_read <= read_valid && read_inside && !writing;
      bank_write <= writing;
      bank_last <= writing && write_beat == LAST_BEAT;
      bank_valid <= read_valid;
    end
  end

  // Address each pair of banks.
  // A pair selects its address and gates its writes from its own copy of the write cycle, so that no
  // register drives the pins of all eight macros across both bank rows.
  for (genvar row = 0; row < 4; row++) begin : g_address
    always_ff @(posedge clk) begin
      bank_addr[row] <= {writing ? write_slot : read_slot, row_z[row / 2], row_y[row % 2]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_write[row] <= 1'b0;
      end else begin
        pair_write[row] <= writing;
      end
    end

    // Take the word of a fill beat from the beat number on the bus
    assign bank_word[row] = pair_write[row] ? {bank_addr[row][BANK_ADDR_W-1:BEAT_W], fill_beat} : bank_addr[row];
    assign pair_beat_write[row] = pair_write[row] && fill_valid;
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
    logic [WORD_W-1:0] write_data;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign write_data[8 * lane +: 8]
        = fill_data[8 * (16 * (bank / 4) + 8 * ((bank / 2) % 2) + bank % 2 + 2 * lane) +: 8];
    end

    // Add even parity of bytes 0 and 1 and of bytes 2 and 3, both inverted while injection is armed
    if (PARITY) begin : g_parity
      assign write_data[BANK_DATA_W] = ^write_data[15:0] ^ inject;
      assign write_data[BANK_DATA_W + 1] = ^write_data[31:16] ^ inject;
    end

    `MPR_BANK_MEMORY u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(bank_read),
      .write_en(pair_beat_write[bank / 2]),
      .addr(bank_word[bank / 2]),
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
    data_weight <= bank_weight;
  end

  // Copy the crossbar selects for each bank pair.
  // A single lane select reaches about 50 multiplexers spread across both bank rows, so each pair of
  // banks gets its own copy of the selects, to be placed beside it.
  for (genvar pair = 0; pair < 4; pair++) begin : g_select
    always_ff @(posedge clk) begin
      data_inside[pair] <= bank_inside;
      data_parity[pair] <= bank_parity;
    end
  end

  // Decode each bank's lane select before the register.
  // The SRAM output leaves little of the cycle, so the byte select after it is a one-hot AND-OR.
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_lane
    always_ff @(posedge clk) begin
      data_lane[bank] <= 4'b0001 << bank_lane[bank % 2];
    end
  end

  // Select the byte lane of each bank
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_byte
    always_comb begin
      bank_byte[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_byte[bank] = bank_byte[bank] | (read_data[bank][8 * lane +: 8] & {8{data_lane[bank][lane]}});
      end
    end
  end

  // Swap bank pairs into corner order, one axis per stage
  for (genvar corner = 0; corner < BANK_COUNT; corner++) begin : g_swap
    assign swap_x[corner] = data_parity[corner / 2][0] ? bank_byte[corner ^ 1] : bank_byte[corner];
    assign swap_y[corner] = data_parity[corner / 2][1] ? swap_x[corner ^ 2] : swap_x[corner];
    assign swap_z[corner] = data_parity[corner / 2][2] ? swap_y[corner ^ 4] : swap_y[corner];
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
    voxel_weight <= data_weight;
  end

  for (genvar corner = 0; corner < BANK_COUNT; corner++) begin : g_voxel
    always_ff @(posedge clk) begin
      voxel[corner] <= data_inside[corner / 2] ? swap_z[corner] : 8'd0;
    end
  end

  // Check the parity of every bank read
  // The 16 group flags are registered beside the corner register and reduced in the next cycle, so an
  // error follows its sample by one stage. A slot that holds an error brick is not checked, because its
  // words may never have been written.
  if (PARITY) begin : g_check
    logic [TAG_ENTRIES-1:0]          error_brick;
    logic                            read_error_brick;
    logic                            read_checked;
    logic                            bank_checked;
    logic [SLOT_W-1:0]               bank_slot;
    logic                            bank_epoch;
    logic                            data_checked;
    logic [SLOT_W-1:0]               data_slot;
    logic                            data_epoch;
    logic [BANK_COUNT-1:0][1:0]      group_fail;
    logic                            group_checked;
    logic [BANK_COUNT-1:0][1:0]      group_flags;
    logic [SLOT_W-1:0]               group_slot;
    logic                            group_epoch;

    // Note which slots hold an error brick, taking a fill that ends in this cycle as well
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_brick <= '0;
      end else if (fill_done) begin
        error_brick[fill_done_slot] <= fill_done_error;
      end
    end

    assign read_error_brick = error_brick[read_slot] || (fill_done && fill_done_error && fill_done_slot == read_slot);
    assign read_checked = read_valid && read_inside && !read_error_brick;

    // Follow the read to the SRAM outputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_checked <= 1'b0;
        data_checked <= 1'b0;
        group_checked <= 1'b0;
        check_error <= 1'b0;
      end else begin
        bank_checked <= read_checked;
        data_checked <= bank_checked;
        group_checked <= data_checked;
        check_error <= group_checked && |group_flags;
      end
    end

    always_ff @(posedge clk) begin
      bank_slot <= read_slot;
      bank_epoch <= slot_epoch[read_slot];
      data_slot <= bank_slot;
      data_epoch <= bank_epoch;
      group_slot <= data_slot;
      group_epoch <= data_epoch;
      check_slot <= group_slot;
      check_epoch <= group_epoch;
    end

    // Flag each group whose bits and parity bit hold an odd number of ones
    for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_group
      assign group_fail[bank][0] = ^{read_data[bank][BANK_DATA_W], read_data[bank][15:0]};
      assign group_fail[bank][1] = ^{read_data[bank][BANK_DATA_W + 1], read_data[bank][31:16]};
    end

    always_ff @(posedge clk) begin
      group_flags <= group_fail;
    end
  end else begin : g_no_check
    assign check_error = 1'b0;
    assign check_slot = '0;
    assign check_epoch = 1'b0;
  end

  // Track the first reset for the checks
  // A random start can release the reset before it has been low, or pulse it for a cycle or two while
  // the top's own reset has not yet acted, and the checks below must not read the state that this leaves.
  // They start after the first reset of 4 cycles or more. These registers load nothing, so synthesis
  // drops them.
  logic [1:0] reset_cycles = 2'd0;
  logic       checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checked <= 1'b1;
    end
  end

  // Check the bank cycle
  always_ff @(posedge clk) begin
    if (checked && rst_n) begin
      assert (!(read_valid && writing))
      else $error("bank read and fill write in one bank cycle");
    end
    if (checked && rst_n && beat_write) begin
      assert (fill_beat == bank_beat)
      else $error("fill beat %0d on the bus, beat %0d expected", fill_beat, bank_beat);
    end
  end
