// Brick staging buffer

module mpr_staging
  import mpr_pkg::*;
(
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
  output logic [1:0]                buffer_count_next,
  output logic                      written_valid,
  output logic [STAGING_SLOT_W-1:0] written_slot
);

  localparam int MACROS = 2;
  localparam int WORD_W = 8;

  // Beat b of slot s lives in macro (s + b) mod 2 at word 8s + b/2, so a broadcast alternates between the macros.
  logic              read_macro;
  logic [WORD_W-1:0] read_word;

  assign read_macro = read_slot[0] ^ read_beat[0];
  assign read_word = {read_slot, read_beat[3:1]};

  // write buffer
  logic                      entry_valid [2];
  logic [STAGING_SLOT_W-1:0] entry_slot  [2];
  logic [3:0]                entry_beat  [2];
  logic [AXI_DATA_W-1:0]     entry_data  [2];
  logic                      older;
  logic [1:0]                buffer_count;
  logic                      entry_macro [2];
  logic                      entry_free_macro [2];
  logic                      incoming_macro;
  logic                      incoming_free_macro;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_macro
    assign entry_macro[entry] = entry_slot[entry][0] ^ entry_beat[entry][0];
    assign entry_free_macro[entry] = !read_valid || entry_macro[entry] != read_macro;
  end

  assign incoming_macro = beat_slot[0] ^ beat_number[0];
  assign incoming_free_macro = !read_valid || incoming_macro != read_macro;
  assign buffer_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  // Write the oldest beat whose macro the fill read leaves free. Beats of one read may be written out of order.
  logic                      first_entry;
  logic                      write_entry;
  logic                      write_from_entry;
  logic                      write_incoming;
  logic                      write_fire;
  logic                      write_macro;
  logic [WORD_W-1:0]         write_word;
  logic [STAGING_SLOT_W-1:0] write_slot;
  logic [AXI_DATA_W-1:0]     write_data;

  always_comb begin
    first_entry = (entry_valid[0] && entry_valid[1]) ? older : !entry_valid[0];
    write_from_entry = 1'b0;
    write_entry = first_entry;
    write_incoming = 1'b0;
    if (entry_valid[first_entry] && entry_free_macro[first_entry]) begin
      write_from_entry = 1'b1;
    end else if (entry_valid[!first_entry] && entry_free_macro[!first_entry]) begin
      write_from_entry = 1'b1;
      write_entry = !first_entry;
    end else if (beat_valid && incoming_free_macro) begin
      write_incoming = 1'b1;
    end
  end

  assign write_fire = write_from_entry || write_incoming;
  assign write_macro = write_incoming ? incoming_macro : entry_macro[write_entry];
  assign write_word = write_incoming ? {beat_slot, beat_number[3:1]}
                                     : {entry_slot[write_entry], entry_beat[write_entry][3:1]};
  assign write_slot = write_incoming ? beat_slot : entry_slot[write_entry];
  assign write_data = write_incoming ? beat_data : entry_data[write_entry];

  // buffer fill
  logic beat_store;
  logic store_entry;

  assign beat_ready = buffer_count < 2'd2 || write_from_entry || write_incoming;
  assign beat_store = beat_valid && beat_ready && !write_incoming;
  assign buffer_count_next = buffer_count - 2'(write_from_entry) + 2'(beat_store);

  always_comb begin
    if (!entry_valid[0]) begin
      store_entry = 1'b0;
    end else if (!entry_valid[1]) begin
      store_entry = 1'b1;
    end else begin
      store_entry = write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (beat_store && store_entry == 1'(entry)) begin
        entry_slot[entry] <= beat_slot;
        entry_beat[entry] <= beat_number;
        entry_data[entry] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      older <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (beat_store && store_entry == 1'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (write_from_entry && write_entry == 1'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (beat_store) begin
        older <= !store_entry;
      end
    end
  end

  // staging macros
  logic [MACROS-1:0]      macro_read;
  logic [MACROS-1:0]      macro_write;
  logic [FILL_DATA_W-1:0] macro_data [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign macro_read[macro] = read_valid && read_macro == 1'(macro);
    assign macro_write[macro] = write_fire && write_macro == 1'(macro);

    mpr_sram_256x256 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_en(macro_read[macro]),
      .write_en(macro_write[macro]),
      .addr(macro_read[macro] ? read_word : write_word),
      .write_data(write_data),
      .read_data(macro_data[macro])
    );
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

  // write report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= write_slot;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(macro_read[0] && macro_write[0]) && !(macro_read[1] && macro_write[1]))
        else $error("two accesses to one staging macro in a cycle");
    end
  end

endmodule
