// Brick staging buffer

module mpr_staging
  import mpr_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      read_valid,
  input  logic [STAGING_SLOT_W-1:0] read_slot,
  input  logic [3:0]                read_beat,
  output logic [FILL_DATA_W-1:0]    read_data,
  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [STAGING_SLOT_W-1:0] beat_slot,
  input  logic [3:0]                beat_number,
  input  logic [AXI_DATA_W-1:0]     beat_data,
  output logic [1:0]                buffer_space_next,
  output logic [1:0]                written_valid,
  output logic [STAGING_SLOT_W-1:0] written_slot [2],
  input  logic                      inject_valid,
  input  logic [STAGING_SLOT_W-1:0] inject_slot,
  output logic [AXI_DATA_W/8-1:0]   read_flags
);

  localparam int MACROS = 2;
  localparam int WORD_W = 8;
  localparam int POOL_ENTRIES = 8;
  localparam int INDEX_W = $clog2(POOL_ENTRIES);
  localparam int COUNT_W = $clog2(POOL_ENTRIES + 1);

  // Beat b of slot s lives in macro (s + b) mod 2 at word 8s + b/2, so a broadcast alternates between the macros.
  logic              read_macro;
  logic [WORD_W-1:0] read_word;
  logic              incoming_macro;
  logic [WORD_W-1:0] incoming_word;

  assign read_macro = read_slot[0] ^ read_beat[0];
  assign read_word = {read_slot, read_beat[3:1]};
  assign incoming_macro = beat_slot[0] ^ beat_number[0];
  assign incoming_word = {beat_slot, beat_number[3:1]};

  // The pool entries are shared by both macros, because under a saturated fill bus the beats waiting for one
  // macro can outnumber those for the other by several, in either direction.
  logic [POOL_ENTRIES-1:0] entry_free;
  logic [WORD_W-1:0]       entry_word [POOL_ENTRIES];
  logic [AXI_DATA_W-1:0]   entry_data [POOL_ENTRIES];
  logic [COUNT_W-1:0]      pool_used;
  logic [POOL_ENTRIES-1:0] entry_chosen;
  logic [INDEX_W-1:0]      chosen_index;
  logic                    pool_store;
  logic [POOL_ENTRIES-1:0] entry_released [MACROS];

  logic [MACROS-1:0]     macro_busy;
  logic [MACROS-1:0]     head_valid;
  logic [WORD_W-1:0]     head_word [MACROS];
  logic [AXI_DATA_W-1:0] head_data [MACROS];
  logic [MACROS-1:0]     head_write;
  logic [MACROS-1:0]     head_open;
  logic [MACROS-1:0]     into_pool;
  logic [MACROS-1:0]     from_pool;
  logic                  push;
  logic                  incoming_inject;
  logic [POOL_ENTRIES-1:0] entry_inject;
  logic [MACROS-1:0]     head_inject;

  // Take a beat into a free pool entry, or straight into the head register of an empty queue.
  assign beat_ready = entry_free != '0 || head_open[incoming_macro];
  assign push = beat_valid && beat_ready;
  assign pool_store = |into_pool;

  // find the lowest free entry
  always_comb begin
    entry_chosen = '0;
    chosen_index = '0;
    for (int entry = POOL_ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        entry_chosen = POOL_ENTRIES'(1) << entry;
        chosen_index = INDEX_W'(entry);
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_queue
    logic [INDEX_W-1:0]    queue_index [POOL_ENTRIES];
    logic [COUNT_W-1:0]    queue_count;
    logic [COUNT_W-1:0]    queue_tail;
    logic                  queue_empty;
    logic                  head_free;
    logic                  push_here;
    logic                  into_head;
    logic                  head_valid_q;
    logic [WORD_W-1:0]     head_word_q;
    logic [AXI_DATA_W-1:0] head_data_q;

    assign head_valid[macro] = head_valid_q;

    // Carry the injection mark with the beat
    if (PARITY) begin : g_inject
      always_ff @(posedge clk) begin
        if (head_free) begin
          head_inject[macro] <= from_pool[macro] ? entry_inject[queue_index[0]] : incoming_inject;
        end
      end
    end else begin : g_no_inject
      assign head_inject[macro] = 1'b0;
    end
    assign head_word[macro] = head_word_q;
    assign head_data[macro] = head_data_q;

    // The fill read owns the macro in its cycle, so the head waits.
    assign macro_busy[macro] = read_valid && read_macro == 1'(macro);
    assign head_write[macro] = head_valid_q && !macro_busy[macro];
    assign head_free = !head_valid_q || head_write[macro];

    assign queue_empty = queue_count == '0;
    assign head_open[macro] = head_free && queue_empty;
    assign push_here = push && incoming_macro == 1'(macro);
    assign into_head = head_open[macro] && push_here;
    assign into_pool[macro] = push_here && !into_head;
    assign from_pool[macro] = head_free && !queue_empty;
    assign entry_released[macro] = from_pool[macro] ? POOL_ENTRIES'(1) << queue_index[0] : '0;
    assign queue_tail = queue_count - COUNT_W'(from_pool[macro]);

    // Load a free head register in every cycle, with the incoming beat unless the pool holds an older one. It keeps
    // the beat's macro off the wide enable, and a load that leaves the head invalid is never written to the macro.
    always_ff @(posedge clk) begin
      if (head_free) begin
        head_word_q <= from_pool[macro] ? entry_word[queue_index[0]] : incoming_word;
        head_data_q <= from_pool[macro] ? entry_data[queue_index[0]] : beat_data;
      end
    end

    // keep this macro's pool entries in arrival order
    always_ff @(posedge clk) begin
      for (int position = 0; position < POOL_ENTRIES; position++) begin
        if (into_pool[macro] && queue_tail == COUNT_W'(position)) begin
          queue_index[position] <= chosen_index;
        end else if (from_pool[macro] && position < POOL_ENTRIES - 1) begin
          queue_index[position] <= queue_index[position + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        queue_count <= '0;
      end else begin
        head_valid_q <= from_pool[macro] || into_head || (head_valid_q && !head_write[macro]);
        queue_count <= queue_tail + COUNT_W'(into_pool[macro]);
      end
    end
  end

  // Write each offered beat into the lowest free entry, which is taken only if the beat stays in the pool. An entry
  // left free may be written again, so the enable does not wait for the beat's macro.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < POOL_ENTRIES; entry++) begin
      if (beat_valid && entry_chosen[entry]) begin
        entry_word[entry] <= incoming_word;
        entry_data[entry] <= beat_data;
      end
    end
  end

  // Mark the beats of the brick chosen for parity injection
  if (PARITY) begin : g_inject
    assign incoming_inject = inject_valid && beat_slot == inject_slot;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < POOL_ENTRIES; entry++) begin
        if (beat_valid && entry_chosen[entry]) begin
          entry_inject[entry] <= incoming_inject;
        end
      end
    end
  end else begin : g_no_inject
    assign incoming_inject = 1'b0;
    assign entry_inject = '0;
  end

  // Count the free entries after this edge, up to two, so that the reader can drive m_axi_rready from a register.
  logic [COUNT_W-1:0] pool_used_next;
  logic [COUNT_W-1:0] pool_free_next;

  assign pool_used_next = pool_used + COUNT_W'(pool_store) - COUNT_W'(from_pool[0]) - COUNT_W'(from_pool[1]);
  assign pool_free_next = COUNT_W'(POOL_ENTRIES) - pool_used_next;
  assign buffer_space_next = pool_free_next >= COUNT_W'(2) ? 2'd2 : 2'(pool_free_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= '1;
      pool_used <= '0;
    end else begin
      entry_free <= (entry_free & ~(pool_store ? entry_chosen : '0)) | entry_released[0] | entry_released[1];
      pool_used <= pool_used_next;
    end
  end

  // staging macros
  logic [MACROS-1:0]      macro_read;
  logic [MACROS-1:0]      macro_write;
  logic [FILL_DATA_W-1:0] macro_data [MACROS];
  logic [AXI_DATA_W/8-1:0] macro_parity [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_read[macro] = macro_busy[macro];
    assign macro_write[macro] = head_write[macro];

    mpr_sram_256x256 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(macro_read[macro]),
      .write_en(macro_write[macro]),
      .addr(macro_read[macro] ? read_word : head_word[macro]),
      .write_data(head_data[macro]),
      .read_data(macro_data[macro])
    );

    // Store the even parity of each byte beside the beat, inverted for an injected brick
    if (PARITY) begin : g_parity
      logic [AXI_DATA_W/8-1:0] write_parity;

      for (genvar index = 0; index < AXI_DATA_W / 8; index++) begin : g_byte
        assign write_parity[index] = ^head_data[macro][8 * index +: 8] ^ head_inject[macro];
      end

      mpr_sram_256x32 u_parity (
        .clk(clk),
        .scan_en(scan_en),
        .read_en(macro_read[macro]),
        .write_en(macro_write[macro]),
        .addr(macro_read[macro] ? read_word : head_word[macro]),
        .write_data(write_parity),
        .read_data(macro_parity[macro])
      );
    end else begin : g_no_parity
      assign macro_parity[macro] = '0;
    end
  end

  // staging output register
  logic read_valid_q;
  logic read_macro_q;

  always_ff @(posedge clk) begin
    read_valid_q <= read_valid;
    read_macro_q <= read_macro;
    if (read_valid_q) begin
      read_data <= macro_data[read_macro_q];
    end
  end

  // Flag each byte whose bits and parity bit hold an odd number of ones, beside the output register
  if (PARITY) begin : g_flags
    always_ff @(posedge clk) begin
      if (read_valid_q) begin
        for (int index = 0; index < AXI_DATA_W / 8; index++) begin
          read_flags[index] <= ^{macro_parity[read_macro_q][index], macro_data[read_macro_q][8 * index +: 8]};
        end
      end
    end
  end else begin : g_no_flags
    assign read_flags = '0;
  end

  // report each macro's write a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= macro_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      written_slot[macro] <= head_word[macro][WORD_W-1:WORD_W-STAGING_SLOT_W];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        assert (!(macro_read[macro] && macro_write[macro]))
          else $error("two accesses to staging macro %0d in a cycle", macro);
        assert (!(macro_write[macro] && read_valid && head_word[macro][WORD_W-1:WORD_W-STAGING_SLOT_W] == read_slot))
          else $error("beat written into slot %0d while it is broadcast", read_slot);
      end
      assert (!pool_store || entry_free != '0)
        else $error("R beat stored with every write buffer entry in use");
      assert (pool_used == COUNT_W'(POOL_ENTRIES - $countones(entry_free)))
        else $error("write buffer count %0d disagrees with its free entries", pool_used);
    end
  end

endmodule
