// Command packet decoder

module mpr_cmd_decoder #(
  parameter bit PARITY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_cmd_tdata,
  input  logic        s_cmd_tvalid,
  output logic        s_cmd_tready,
  input  logic        s_cmd_tlast,
  output logic        reg_wr_valid,
  output logic [7:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic        start_valid,
  input  logic        start_ready,
  output logic        clear_error,
  output logic        cmd_error,
  input  logic        cmd_error_taken
);

  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_START = 8'h02;
  localparam logic [7:0] OPCODE_CLEAR_ERROR = 8'h03;

  localparam logic [7:0] ADDR_VOL_BASE_LO = 8'h00;
  localparam logic [7:0] ADDR_VOL_BASE_HI = 8'h01;
  localparam logic [7:0] ADDR_VOL_DIM_X = 8'h02;
  localparam logic [7:0] ADDR_VOL_DIM_Z = 8'h04;
  localparam logic [7:0] ADDR_ORIGIN_X = 8'h08;
  localparam logic [7:0] ADDR_N_Z = 8'h13;
  localparam logic [7:0] ADDR_OUT_WIDTH = 8'h14;
  localparam logic [7:0] ADDR_OUT_HEIGHT = 8'h15;
  localparam logic [7:0] ADDR_SLAB = 8'h16;
  localparam logic [7:0] ADDR_STAGING_CTRL = 8'h17;
  localparam logic [7:0] ADDR_PARITY_CTRL = 8'h18;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DROP
  } state_t;

  // Run the decoder a cycle behind the core reset
  // s_cmd_tready is a register that takes rst_n a cycle earlier than the rest of the decoder, so it is low
  // in exactly the cycles in which the decoder is in reset.
  logic decoder_rst_n;

  always_ff @(posedge clk) begin
    decoder_rst_n <= rst_n;
  end

  // Register the beat at the pins
  logic        taking;
  logic        expect_header;
  logic        beat;
  logic [63:0] beat_data;
  logic        beat_last;

  assign taking = s_cmd_tvalid && s_cmd_tready;

  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      beat <= 1'b0;
      expect_header <= 1'b1;
    end else begin
      beat <= taking;
      if (taking) begin
        expect_header <= s_cmd_tlast;
      end
    end
  end

  // Load the data whenever s_cmd_tready is high
  // s_cmd_tvalid stays out of this enable, which would give the input a fan-out of 65. beat tells which
  // loads hold a beat.
  always_ff @(posedge clk) begin
    if (s_cmd_tready) begin
      beat_data <= s_cmd_tdata;
      beat_last <= s_cmd_tlast;
    end
  end

  // Hold a START until plane setup takes it
  // A good START is recognized at the pins, so that s_cmd_tready is low from the cycle after its beat.
  // No other beat ever waits, so one register keeps the full rate without a skid entry.
  logic start_beat;
  logic start_taking;
  logic start_taken;
  logic start_waiting;

  assign start_beat = expect_header && s_cmd_tlast && s_cmd_tdata[63:8] == '0 && s_cmd_tdata[7:0] == OPCODE_START;
  assign start_taking = taking && start_beat;
  assign start_valid = start_waiting && !beat;
  assign start_taken = start_valid && start_ready;

  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      start_waiting <= 1'b0;
    end else if (start_taking) begin
      start_waiting <= 1'b1;
    end else if (start_taken) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_cmd_tready <= 1'b0;
    end else begin
      s_cmd_tready <= !start_taking && !(start_waiting && !start_taken);
    end
  end

  // Split the header
  logic [7:0] opcode;
  logic [7:0] payload_beats;
  logic       reserved_clear;

  assign opcode = beat_data[7:0];
  assign payload_beats = beat_data[15:8];
  assign reserved_clear = beat_data[63:16] == '0;

  // Split a write beat
  state_t      state;
  state_t      state_next;
  logic [7:0]  remaining;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        write_reserved_clear;
  logic        write_value_good;
  logic        last_expected;

  assign write_addr = beat_data[7:0];
  assign write_reserved_clear = beat_data[31:8] == '0;
  assign write_data = beat_data[63:32];
  assign last_expected = remaining == 8'd1;

  // Check the register address and the value range
  always_comb begin
    write_value_good = 1'b0;
    if (write_addr == ADDR_VOL_BASE_LO || write_addr == ADDR_VOL_BASE_HI) begin
      write_value_good = 1'b1;
    end else if (write_addr >= ADDR_VOL_DIM_X && write_addr <= ADDR_VOL_DIM_Z) begin
      write_value_good = write_data[10:0] >= 11'd1 && write_data[10:0] <= 11'd1024;
    end else if (write_addr >= ADDR_ORIGIN_X && write_addr <= ADDR_N_Z) begin
      write_value_good = write_data[31:28] == 4'h0 || write_data[31:28] == 4'hF;
    end else if (write_addr == ADDR_OUT_WIDTH) begin
      write_value_good = write_data[4:0] == 5'd0 && write_data[10:5] >= 6'd1 && write_data[10:0] <= 11'd1024;
    end else if (write_addr == ADDR_OUT_HEIGHT) begin
      write_value_good = write_data[10:0] >= 11'd1 && write_data[10:0] <= 11'd1024;
    end else if (write_addr == ADDR_SLAB) begin
      write_value_good = write_data[4:0] >= 5'd1 && write_data[4:0] <= 5'd16;
    end else if (write_addr == ADDR_STAGING_CTRL) begin
      write_value_good = 1'b1;
    end else if (PARITY && write_addr == ADDR_PARITY_CTRL) begin
      write_value_good = 1'b1;
    end
  end

  // Classify the beat
  logic beat_good;
  logic write_beat;
  logic clear_beat;

  always_comb begin
    beat_good = 1'b0;
    write_beat = 1'b0;
    clear_beat = 1'b0;
    state_next = state;
    case (state)
      STATE_HEADER: begin
        if (opcode == OPCODE_WRITE) begin
          beat_good = reserved_clear && payload_beats != 8'd0 && !beat_last;
        end else if (opcode == OPCODE_START || opcode == OPCODE_CLEAR_ERROR) begin
          beat_good = reserved_clear && payload_beats == 8'd0 && beat_last;
        end
        clear_beat = beat_good && opcode == OPCODE_CLEAR_ERROR;
        if (!beat_good) begin
          state_next = beat_last ? STATE_HEADER : STATE_DROP;
        end else if (opcode == OPCODE_WRITE) begin
          state_next = STATE_PAYLOAD;
        end
      end
      STATE_PAYLOAD: begin
        beat_good = write_reserved_clear && write_value_good && beat_last == last_expected;
        write_beat = beat_good;
        if (beat_last) begin
          state_next = STATE_HEADER;
        end else if (!beat_good) begin
          state_next = STATE_DROP;
        end
      end
      default: begin
        beat_good = 1'b1;
        if (beat_last) begin
          state_next = STATE_HEADER;
        end
      end
    endcase
  end

  // Advance the packet state
  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      state <= STATE_HEADER;
    end else if (beat) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && state == STATE_HEADER) begin
      remaining <= payload_beats;
    end else if (beat && state == STATE_PAYLOAD) begin
      remaining <= remaining - 8'd1;
    end
  end

  // Pulse the register write and clear
  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      reg_wr_valid <= 1'b0;
      clear_error <= 1'b0;
    end else begin
      reg_wr_valid <= beat && write_beat;
      clear_error <= beat && clear_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      reg_wr_addr <= write_addr;
      reg_wr_data <= write_data;
    end
  end

  // Keep the command error
  // A new fault wins over a clear in the same cycle, so that it still reaches a frame.
  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      cmd_error <= 1'b0;
    end else if (beat && !beat_good) begin
      cmd_error <= 1'b1;
    end else if ((beat && clear_beat) || cmd_error_taken) begin
      cmd_error <= 1'b0;
    end
  end

  // Check that the pins and the packet state agree on every START
  always_ff @(posedge clk) begin
    if (decoder_rst_n && beat) begin
      assert (start_waiting == (state == STATE_HEADER && opcode == OPCODE_START && beat_good))
      else $error("the START seen at the pins and the decoded packet disagree");
    end
  end

endmodule
