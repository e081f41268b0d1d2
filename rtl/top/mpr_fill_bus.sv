// Fill broadcast to the partitions

module mpr_fill_bus
  import mpr_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [STAGING_SLOTS-1:0]  slot_ready,
  output logic [STAGING_SLOTS-1:0]  slot_busy,
  output logic                      take_valid,
  output logic [STAGING_SLOT_W-1:0] take_slot,
  input  logic [PARTITIONS-1:0]     take_mask,
  input  logic [BRICK_W-1:0]        take_brick,
  input  logic                      take_error,
  output logic                      done_valid,
  output logic [PARTITIONS-1:0]     done_mask,
  output logic                      read_valid,
  output logic [STAGING_SLOT_W-1:0] read_slot,
  output logic [3:0]                read_beat,
  input  logic [FILL_DATA_W-1:0]    read_data,
  output logic                      fill_announce,
  output logic [PARTITIONS-1:0]     fill_target,
  output logic [BRICK_W-1:0]        fill_brick,
  output logic                      fill_valid,
  output logic [3:0]                fill_beat,
  output logic                      fill_error,
  output logic [FILL_DATA_W-1:0]    fill_data,
  input  logic [FILL_DATA_W/8-1:0]  read_flags,
  input  logic [STAGING_SLOTS-1:0]  slot_failed,
  output logic                      staging_error,
  output logic [STAGING_SLOT_W-1:0] staging_error_slot
);

  // Staging read, staging output register and centre-line register put a beat on the partition pins three cycles
  // after its read. The partition's input register and bank write take two more, which leaves one of the six spare.
  localparam int STAGING_TO_PINS = 3;
  localparam int PINS_TO_BANK_WRITE = 2;
  localparam int SPARE_CYCLES = 1;
  localparam int STAGING_TO_BANK_LIMIT = 6;

  // A slot is taken one cycle after its pick and announced at the pins two cycles after that. Its first read then
  // waits for the announcement lead less the staging-to-pins delay.
  localparam logic [2:0] START_WAIT = 3'(FILL_LEAD - STAGING_TO_PINS);
  localparam logic [3:0] PICK_SPACING = 4'(BRICK_BEATS - 1);

  if (STAGING_TO_PINS + PINS_TO_BANK_WRITE + SPARE_CYCLES > STAGING_TO_BANK_LIMIT) begin : g_path_check
    $error("staging-to-bank path exceeds its limit");
  end

  // bits above every set bit, as a tree of ORs
  function automatic logic [STAGING_SLOTS-1:0] above(input logic [STAGING_SLOTS-1:0] bits);
    logic [STAGING_SLOTS-1:0] mask;
    mask = bits << 1;
    for (int shift = 1; shift < STAGING_SLOTS; shift = shift * 2) begin
      mask = mask | (mask << shift);
    end
    return mask;
  endfunction

  // index of a one-hot slot vector
  function automatic logic [STAGING_SLOT_W-1:0] encode(input logic [STAGING_SLOTS-1:0] one_hot);
    logic [STAGING_SLOT_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
      index = index | (one_hot[slot] ? STAGING_SLOT_W'(slot) : '0);
    end
    return index;
  endfunction

  // round-robin pick, one broadcast every 16 cycles
  logic [3:0]               pick_hold;
  logic [STAGING_SLOTS-1:0] pick_above;
  logic [STAGING_SLOTS-1:0] ready_upper;
  logic [STAGING_SLOTS-1:0] ready_chosen;
  logic [STAGING_SLOTS-1:0] picked_one_hot;
  logic [STAGING_SLOTS-1:0] take_one_hot;
  logic                     pick;

  assign pick = pick_hold == '0 && slot_ready != '0;
  assign ready_upper = slot_ready & pick_above;
  assign ready_chosen = ready_upper != '0 ? ready_upper : slot_ready;
  assign picked_one_hot = ready_chosen & ~above(ready_chosen);

  // Move the round-robin mask in the cycle after the pick, which the 16-cycle spacing leaves free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_hold <= '0;
      pick_above <= '1;
      take_valid <= 1'b0;
    end else begin
      take_valid <= pick;
      if (pick) begin
        pick_hold <= PICK_SPACING;
      end else if (pick_hold != '0) begin
        pick_hold <= pick_hold - 1'b1;
      end
      if (take_valid) begin
        pick_above <= above(take_one_hot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      take_one_hot <= picked_one_hot;
      take_slot <= encode(picked_one_hot);
    end
  end

  // broadcast waiting for its first read
  logic                      next_valid;
  logic                      next_fresh;
  logic [2:0]                next_wait;
  logic [STAGING_SLOT_W-1:0] next_slot;
  logic [PARTITIONS-1:0]     next_mask;
  logic [BRICK_W-1:0]        next_brick;
  logic                      next_error;
  logic                      start;

  assign start = next_valid && next_wait == '0;

  always_ff @(posedge clk) begin
    if (take_valid) begin
      next_slot <= take_slot;
      next_mask <= take_mask;
      next_brick <= take_brick;
      next_error <= take_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_fresh <= 1'b0;
      next_wait <= '0;
    end else begin
      next_fresh <= take_valid;
      if (take_valid) begin
        next_valid <= 1'b1;
        next_wait <= START_WAIT;
      end else if (start) begin
        next_valid <= 1'b0;
      end else if (next_wait != '0) begin
        next_wait <= next_wait - 1'b1;
      end
    end
  end

  // staging reads, one beat a cycle
  logic                      current_valid;
  logic [STAGING_SLOT_W-1:0] current_slot;
  logic [3:0]                current_beat;
  logic [PARTITIONS-1:0]     current_mask;
  logic                      current_error;
  logic                      current_last;

  assign current_last = current_valid && current_beat == 4'(BRICK_BEATS - 1);

  always_ff @(posedge clk) begin
    if (start) begin
      current_slot <= next_slot;
      current_mask <= next_mask;
      current_error <= next_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= current_last;
      if (start) begin
        current_valid <= 1'b1;
        current_beat <= '0;
      end else if (current_last) begin
        current_valid <= 1'b0;
      end else if (current_valid) begin
        current_beat <= current_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    done_mask <= current_mask;
  end

  assign read_valid = current_valid;
  assign read_slot = current_slot;
  assign read_beat = current_beat;

  // slots in a broadcast
  always_comb begin
    slot_busy = '0;
    if (take_valid) begin
      slot_busy[take_slot] = 1'b1;
    end
    if (next_valid) begin
      slot_busy[next_slot] = 1'b1;
    end
    if (current_valid) begin
      slot_busy[current_slot] = 1'b1;
    end
  end

  // beat pipeline alongside the staging output register
  logic       beat_valid_stage [2];
  logic [3:0] beat_number_stage [2];
  logic       beat_error_stage [2];

  always_ff @(posedge clk) begin
    beat_number_stage[0] <= current_beat;
    beat_error_stage[0] <= current_error;
    beat_number_stage[1] <= beat_number_stage[0];
    beat_error_stage[1] <= beat_error_stage[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_stage[0] <= 1'b0;
      beat_valid_stage[1] <= 1'b0;
    end else begin
      beat_valid_stage[0] <= current_valid;
      beat_valid_stage[1] <= beat_valid_stage[0];
    end
  end

  // Check the staging parity of each beat before the centre-line register
  // A slot that already carries an error is not checked, because its words may never have been written. The
  // registered error reaches the slot's state a cycle late, so until then the beats of that slot match it here.
  logic parity_fill_error;

  if (PARITY) begin : g_check
    logic [STAGING_SLOT_W-1:0] slot_stage [2];
    logic                      slot_marked;
    logic                      beat_found;

    always_ff @(posedge clk) begin
      slot_stage[0] <= current_slot;
      slot_stage[1] <= slot_stage[0];
    end

    assign slot_marked = slot_failed[slot_stage[1]] || (staging_error && staging_error_slot == slot_stage[1]);
    assign beat_found = beat_valid_stage[1] && !beat_error_stage[1] && !slot_marked && |read_flags;
    assign parity_fill_error = slot_marked || beat_found;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staging_error <= 1'b0;
      end else begin
        staging_error <= beat_found;
      end
    end

    always_ff @(posedge clk) begin
      staging_error_slot <= slot_stage[1];
    end
  end else begin : g_no_check
    assign parity_fill_error = 1'b0;
    assign staging_error = 1'b0;
    assign staging_error_slot = '0;
  end

  // centre-line register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_announce <= 1'b0;
      fill_target <= '0;
      fill_valid <= 1'b0;
    end else begin
      fill_announce <= next_fresh;
      fill_target <= next_fresh ? next_mask : '0;
      fill_valid <= beat_valid_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (next_fresh) begin
      fill_brick <= next_brick;
    end
    if (beat_valid_stage[1]) begin
      fill_beat <= beat_number_stage[1];
      fill_error <= beat_error_stage[1] || parity_fill_error;
      fill_data <= read_data;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fill_valid || $past(read_valid, STAGING_TO_PINS) && $past(read_beat, STAGING_TO_PINS) == fill_beat)
        else $error("fill beat %0d did not leave staging %0d cycles before the pins", fill_beat, STAGING_TO_PINS);
      assert (!(fill_valid && fill_beat == '0) || $past(fill_announce, FILL_LEAD))
        else $error("fill beat 0 not announced %0d cycles ahead", FILL_LEAD);
      assert (!fill_announce || fill_target != '0)
        else $error("broadcast announced with no target");
      assert (!(start && current_valid && !current_last))
        else $error("broadcast of slot %0d starts before the previous one ends", next_slot);
    end
  end

endmodule
