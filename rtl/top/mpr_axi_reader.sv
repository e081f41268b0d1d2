// AXI4 brick reader

module mpr_axi_reader
  import mpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_n,
  input  logic                      axi_rst_n_early,
  input  logic [AXI_ADDR_W-1:9]     vol_base,
  input  logic [BRICK_AXIS_W-1:0]   nbx,
  input  logic [BRICK_AXIS_W-1:0]   nby,
  input  logic                      fetch_valid,
  output logic                      fetch_ready,
  input  logic [STAGING_SLOT_W-1:0] fetch_slot,
  input  logic [BRICK_W-1:0]        fetch_brick,
  output logic [STAGING_SLOTS-1:0]  id_busy,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  output logic [AXI_ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic [2:0]                m_axi_arsize,
  output logic [1:0]                m_axi_arburst,
  output logic [AXI_ID_W-1:0]       m_axi_arid,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic [AXI_DATA_W-1:0]     m_axi_rdata,
  input  logic [AXI_ID_W-1:0]       m_axi_rid,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  output logic                      beat_valid,
  input  logic                      beat_ready,
  output logic [STAGING_SLOT_W-1:0] beat_slot,
  output logic [3:0]                beat_number,
  output logic [AXI_DATA_W-1:0]     beat_data,
  input  logic [1:0]                buffer_space_next,
  output logic                      read_error,
  output logic [STAGING_SLOT_W-1:0] read_error_slot
);

  localparam int ROW_W = 2 * BRICK_AXIS_W;
  localparam int NUMBER_W = 3 * BRICK_AXIS_W;
  localparam int OFFSET_W = $clog2(BRICK_BYTES);
  localparam int BASE_W = AXI_ADDR_W - OFFSET_W;

  // The data path restarts with either reset, so that no beat of a read cut off by the interconnect reset is written.
  logic fetch_rst_n;

  assign fetch_rst_n = rst_n & axi_rst_n;

  // brick address pipeline, one fetch at a time, in products of 8 by 4 bits
  localparam int PART_W = BRICK_AXIS_W + 4;
  localparam int ROW_PARTS = BRICK_AXIS_W / 4;
  localparam int NUMBER_PARTS = ROW_W / 4;

  logic [3:0]                stage_valid;
  logic [STAGING_SLOT_W-1:0] stage_slot [4];
  logic [BRICK_AXIS_W-1:0]   stage_bx [4];
  logic [BRICK_AXIS_W-1:0]   row_by;
  logic [PART_W-1:0]         row_part [ROW_PARTS];
  logic [ROW_W-1:0]          row_index;
  logic [PART_W-1:0]         number_part [NUMBER_PARTS];
  logic [NUMBER_W-1:0]       brick_number;
  logic                      number_valid;
  logic [STAGING_SLOT_W-1:0] number_slot;
  logic                      ar_load;
  logic                      fetch_accept;

  assign fetch_ready = stage_valid == '0 && rst_n && axi_rst_n;
  assign fetch_accept = fetch_valid && fetch_ready;
  assign number_valid = stage_valid[3];
  assign number_slot = stage_slot[3];

  // nby times the nibbles of bz
  always_ff @(posedge clk) begin
    if (fetch_accept) begin
      stage_slot[0] <= fetch_slot;
      stage_bx[0] <= fetch_brick[BRICK_AXIS_W-1:0];
      row_by <= fetch_brick[2*BRICK_AXIS_W-1:BRICK_AXIS_W];
      for (int part = 0; part < ROW_PARTS; part++) begin
        row_part[part] <= PART_W'(nby) * PART_W'(fetch_brick[2*BRICK_AXIS_W + 4*part +: 4]);
      end
    end
  end

  // row index by + nby * bz
  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      stage_slot[1] <= stage_slot[0];
      stage_bx[1] <= stage_bx[0];
      row_index <= ROW_W'(row_part[0]) + {row_part[1], 4'd0} + ROW_W'(row_by);
    end
  end

  // nbx times the nibbles of the row index
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      stage_slot[2] <= stage_slot[1];
      stage_bx[2] <= stage_bx[1];
      for (int part = 0; part < NUMBER_PARTS; part++) begin
        number_part[part] <= PART_W'(nbx) * PART_W'(row_index[4*part +: 4]);
      end
    end
  end

  // brick number bx + nbx * row index
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      logic [NUMBER_W-1:0] sum;
      sum = NUMBER_W'(stage_bx[2]);
      for (int part = 0; part < NUMBER_PARTS; part++) begin
        sum = sum + (NUMBER_W'(number_part[part]) << (4 * part));
      end
      stage_slot[3] <= stage_slot[2];
      brick_number <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= fetch_accept;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      if (stage_valid[2]) begin
        stage_valid[3] <= 1'b1;
      end else if (ar_load) begin
        stage_valid[3] <= 1'b0;
      end
    end
  end

  // AR register
  logic                      ar_valid_q;
  logic [BASE_W-1:0]         ar_block_q;
  logic [STAGING_SLOT_W-1:0] ar_id_q;
  logic                      ar_accept;

  assign ar_accept = m_axi_arvalid && m_axi_arready;

  // Load only an empty register, which keeps ARREADY off the address and ID enables.
  assign ar_load = number_valid && rst_n && !ar_valid_q;

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_block_q <= vol_base + BASE_W'(brick_number);
      ar_id_q <= number_slot;
    end
  end

  // An offered request is held through a core reset until the interconnect takes it.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (ar_accept) begin
      ar_valid_q <= 1'b0;
    end
  end

  // Drop ARVALID as soon as axi_rst_n falls
  // The synchronized reset clears the request only two or three edges later, and the interconnect, which shares
  // the pin, may take a request again at its first edge out of reset. The accept uses the same gate, so that both
  // sides count the same transfers.
  assign m_axi_arvalid = ar_valid_q && axi_rst_n_early;
  assign m_axi_araddr = {ar_block_q, OFFSET_W'(0)};
  assign m_axi_arid = ar_id_q;
  assign m_axi_arlen = 8'd15;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // read ID state in the interconnect's reset domain
  logic [STAGING_SLOTS-1:0]  outstanding;
  logic [STAGING_SLOTS-1:0]  stale;
  logic [STAGING_SLOTS-1:0]  offered;
  logic [STAGING_SLOTS-1:0]  issued;
  logic [STAGING_SLOTS-1:0]  ended;
  logic                      r_accept;
  logic                      last_accepted;
  logic [STAGING_SLOT_W-1:0] last_id;

  assign r_accept = m_axi_rvalid && m_axi_rready;
  assign offered = ar_valid_q ? STAGING_SLOTS'(1) << ar_id_q : '0;
  assign issued = ar_accept ? STAGING_SLOTS'(1) << ar_id_q : '0;
  assign ended = last_accepted ? STAGING_SLOTS'(1) << last_id : '0;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= r_accept && m_axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    last_id <= m_axi_rid;
  end

  // Mark every read that is outstanding or offered during a core reset as stale. Its end clears the mark even in the
  // first cycle of a reset, because no later beat would clear it.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      outstanding <= '0;
      stale <= '0;
    end else begin
      outstanding <= (outstanding & ~ended) | issued;
      stale <= (stale | (rst_n ? '0 : outstanding | offered)) & ~ended;
    end
  end

  assign id_busy = outstanding | stale | offered;

  // R input register
  logic                      rin_valid;
  logic [STAGING_SLOT_W-1:0] rin_id;
  logic                      rin_error;
  logic                      rin_last;
  logic [AXI_DATA_W-1:0]     rin_data;
  logic                      rin_fresh;
  logic                      rin_keep;
  logic                      rin_keep_held;
  logic                      rin_leave;
  logic                      rin_valid_next;
  logic                      handoff;
  logic [3:0]                beat_count [STAGING_SLOTS];

  always_ff @(posedge clk) begin
    if (r_accept) begin
      rin_id <= m_axi_rid;
      rin_error <= m_axi_rresp >= 2'd2;
      rin_last <= m_axi_rlast;
      rin_data <= m_axi_rdata;
    end
  end

  // Decide in the beat's first cycle here whether it is kept, and hold the decision, because the end of its read
  // clears the ID one cycle after RLAST is taken.
  assign rin_keep = rin_fresh ? outstanding[rin_id] && !stale[rin_id] : rin_keep_held;
  assign beat_valid = rin_valid && rin_keep;
  assign beat_slot = rin_id;
  assign beat_number = beat_count[rin_id];
  assign beat_data = rin_data;
  assign handoff = beat_valid && beat_ready;
  assign rin_leave = rin_valid && (!rin_keep || beat_ready);
  assign rin_valid_next = r_accept || (rin_valid && !rin_leave);

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      rin_valid <= 1'b0;
      rin_fresh <= 1'b0;
      for (int id = 0; id < STAGING_SLOTS; id++) begin
        beat_count[id] <= '0;
      end
    end else begin
      rin_valid <= rin_valid_next;
      rin_fresh <= r_accept;
      if (handoff) begin
        beat_count[rin_id] <= beat_count[rin_id] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rin_keep_held <= rin_keep;
  end

  // Accept a beat only where the staging write buffer has an entry for the beat in the input register and one more
  // for the beat taken next. The macro of a beat is known only once it is here, so both may need the pool.
  logic rready_q;

  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      rready_q <= 1'b1;
    end else begin
      rready_q <= buffer_space_next > {1'b0, rin_valid_next};
    end
  end

  assign m_axi_rready = rready_q && rst_n && axi_rst_n;

  // error responses
  always_ff @(posedge clk) begin
    if (!fetch_rst_n) begin
      read_error <= 1'b0;
    end else begin
      read_error <= handoff && rin_error;
    end
  end

  always_ff @(posedge clk) begin
    read_error_slot <= rin_id;
  end

  // checks
  always_ff @(posedge clk) begin
    if (fetch_rst_n) begin
      assert (!handoff || !stale[rin_id])
        else $error("beat of stale read ID %0d passed to staging", rin_id);
      assert (!handoff || rin_last == (beat_count[rin_id] == 4'd15))
        else $error("read ID %0d: RLAST on beat %0d", rin_id, beat_count[rin_id]);
      assert (!r_accept || outstanding[m_axi_rid])
        else $error("R beat on read ID %0d, which has no read outstanding", m_axi_rid);
      assert (!(r_accept && rin_valid && !rin_leave))
        else $error("R beat taken while the input register still holds a beat of read ID %0d", rin_id);
      assert (!ar_accept || !outstanding[ar_id_q])
        else $error("second read issued on ID %0d", ar_id_q);
    end
  end

endmodule
