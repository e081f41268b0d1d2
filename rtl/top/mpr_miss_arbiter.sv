// Miss arbiter and staging directory

module mpr_miss_arbiter
  import mpr_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PARTITIONS-1:0]     miss_valid,
  output logic [PARTITIONS-1:0]     miss_ready,
  input  logic [BRICK_W-1:0]        miss_brick [PARTITIONS],
  input  logic                      staging_invalidate,
  output logic                      fetch_valid,
  input  logic                      fetch_ready,
  output logic [STAGING_SLOT_W-1:0] fetch_slot,
  output logic [BRICK_W-1:0]        fetch_brick,
  input  logic                      fetch_abort,
  input  logic [STAGING_SLOTS-1:0]  id_busy,
  input  logic                      read_error,
  input  logic [STAGING_SLOT_W-1:0] read_error_slot,
  input  logic [1:0]                written_valid,
  input  logic [STAGING_SLOT_W-1:0] written_slot [2],
  output logic [STAGING_SLOTS-1:0]  slot_ready,
  input  logic [STAGING_SLOTS-1:0]  slot_busy,
  input  logic                      take_valid,
  input  logic [STAGING_SLOT_W-1:0] take_slot,
  output logic [PARTITIONS-1:0]     take_mask,
  output logic [BRICK_W-1:0]        take_brick,
  output logic                      take_error,
  input  logic                      done_valid,
  input  logic [PARTITIONS-1:0]     done_mask,
  input  logic                      staging_error,
  input  logic [STAGING_SLOT_W-1:0] staging_error_slot,
  output logic [STAGING_SLOTS-1:0]  slot_failed,
  input  logic                      inject_start,
  input  logic                      inject_cancel,
  output logic                      inject_valid,
  output logic [STAGING_SLOT_W-1:0] inject_slot
);

  localparam int PORT_W = $clog2(PARTITIONS);
  localparam int CREDIT_W = $clog2(SLOTS_PER_PARTITION + 1);
  localparam int WRITTEN_W = $clog2(BRICK_BEATS + 1);
  localparam logic [WRITTEN_W-1:0] ALL_WRITTEN = WRITTEN_W'(BRICK_BEATS);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_ACT
  } state_t;

  // index of a one-hot slot vector
  function automatic logic [STAGING_SLOT_W-1:0] encode(input logic [STAGING_SLOTS-1:0] one_hot);
    logic [STAGING_SLOT_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
      index = index | (one_hot[slot] ? STAGING_SLOT_W'(slot) : '0);
    end
    return index;
  endfunction

  // bits above every set bit, as a tree of ORs
  function automatic logic [STAGING_SLOTS-1:0] above(input logic [STAGING_SLOTS-1:0] bits);
    logic [STAGING_SLOTS-1:0] mask;
    mask = bits << 1;
    for (int shift = 1; shift < STAGING_SLOTS; shift = shift * 2) begin
      mask = mask | (mask << shift);
    end
    return mask;
  endfunction

  // lowest set bit
  function automatic logic [STAGING_SLOTS-1:0] lowest(input logic [STAGING_SLOTS-1:0] candidates);
    return candidates & ~above(candidates);
  endfunction

  // slot directory
  logic [STAGING_SLOTS-1:0] slot_valid;
  logic [BRICK_W-1:0]       slot_brick   [STAGING_SLOTS];
  logic [PARTITIONS-1:0]    slot_pending [STAGING_SLOTS];
  logic [STAGING_SLOTS-1:0] slot_error;
  logic [WRITTEN_W-1:0]     slot_written [STAGING_SLOTS];
  logic [STAGING_SLOTS-1:0] slot_filled;
  logic [STAGING_SLOTS-1:0] slot_reclaimable;
  logic [STAGING_SLOTS-1:0] reclaimable_q;

  for (genvar slot = 0; slot < STAGING_SLOTS; slot++) begin : g_slot_flags
    assign slot_filled[slot] = slot_written[slot] == ALL_WRITTEN;
    assign slot_reclaimable[slot] = !id_busy[slot] && !slot_busy[slot]
                                    && (!slot_valid[slot] || (slot_filled[slot] && slot_pending[slot] == '0));
  end

  // Offer a slot for broadcast a cycle after it becomes ready. A taken slot still shows ready in the next cycle,
  // which the 16-cycle spacing of broadcasts hides.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= '0;
    end else begin
      for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
        slot_ready[slot] <= slot_valid[slot] && slot_filled[slot] && slot_pending[slot] != '0;
      end
    end
  end

  // miss port registers
  logic [PARTITIONS-1:0] request_full;
  logic [BRICK_W-1:0]    request_brick [PARTITIONS];
  logic [CREDIT_W-1:0]   credit_used [PARTITIONS];
  logic [PARTITIONS-1:0] request_accept;
  logic [PARTITIONS-1:0] request_clear;
  logic [PARTITIONS-1:0] request_full_next;
  logic [PARTITIONS-1:0] duplicate_join;

  assign request_accept = miss_valid & miss_ready;
  assign request_full_next = (request_full & ~request_clear) | request_accept;

  always_ff @(posedge clk) begin
    for (int port = 0; port < PARTITIONS; port++) begin
      if (request_accept[port]) begin
        request_brick[port] <= miss_brick[port];
      end
    end
  end

  // Return a credit at the end of each broadcast that targeted the port, and for a request that was already pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full <= '0;
      miss_ready <= '0;
      for (int port = 0; port < PARTITIONS; port++) begin
        credit_used[port] <= '0;
      end
    end else begin
      request_full <= request_full_next;
      for (int port = 0; port < PARTITIONS; port++) begin
        logic [CREDIT_W-1:0] credit_kept;
        credit_kept = credit_used[port]
                      - CREDIT_W'(done_valid & done_mask[port])
                      - CREDIT_W'(duplicate_join[port]);
        credit_used[port] <= credit_kept + CREDIT_W'(request_accept[port]);

        // An accepted request fills the port register, so the acceptance only has to clear ready.
        miss_ready[port] <= !request_accept[port] && !(request_full[port] && !request_clear[port])
                            && credit_kept < CREDIT_W'(SLOTS_PER_PARTITION);
      end
    end
  end

  // lookup sequence, one request at a time
  state_t                    state;
  logic [PORT_W-1:0]         port_pointer;
  logic [PORT_W-1:0]         lookup_port;
  logic [BRICK_W-1:0]        lookup_brick;
  logic [STAGING_SLOTS-1:0]  match;
  logic [STAGING_SLOTS-1:0]  match_q;
  logic [STAGING_SLOTS-1:0]  victim_one_hot;
  logic [STAGING_SLOTS-1:0]  victim_above;
  logic [STAGING_SLOTS-1:0]  staged_upper;
  logic                      victim_usable;
  logic [STAGING_SLOT_W-1:0] victim;
  logic [PORT_W-1:0]         picked_port;
  logic                      hit;
  logic [STAGING_SLOT_W-1:0] hit_slot;
  logic                      allocate;
  logic                      join_request;
  logic                      act_done;

  always_comb begin
    picked_port = port_pointer;
    for (int offset = PARTITIONS - 1; offset >= 0; offset--) begin
      logic [PORT_W-1:0] port;
      port = port_pointer + PORT_W'(offset);
      if (request_full[port]) begin
        picked_port = port;
      end
    end
  end

  // Register the brick compare on its own so that no wide multiplexer follows it in the same cycle.
  for (genvar slot = 0; slot < STAGING_SLOTS; slot++) begin : g_match
    assign match[slot] = slot_valid[slot] && slot_brick[slot] == lookup_brick;
  end

  assign hit = match_q != '0;
  assign hit_slot = encode(match_q);
  assign join_request = state == STATE_ACT && hit && !staging_invalidate;
  assign victim = encode(victim_one_hot);
  assign victim_usable = (victim_one_hot & slot_reclaimable) != '0;
  assign fetch_valid = state == STATE_ACT && !hit && victim_usable && !staging_invalidate;
  assign fetch_slot = victim;
  assign fetch_brick = lookup_brick;
  assign allocate = fetch_valid && fetch_ready;
  assign act_done = join_request || allocate;

  always_comb begin
    request_clear = '0;
    if (act_done) begin
      request_clear[lookup_port] = 1'b1;
    end
  end

  // The credit of a request that was already pending comes back a cycle late, off the lookup path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_join <= '0;
    end else begin
      duplicate_join <= '0;
      if (join_request && slot_pending[hit_slot][lookup_port] && !(take_valid && take_slot == hit_slot)) begin
        duplicate_join[lookup_port] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      lookup_port <= picked_port;
      lookup_brick <= request_brick[picked_port];
    end
    if (state == STATE_LOOKUP) begin
      match_q <= match;
      if ((reclaimable_q & ~slot_valid) != '0) begin
        victim_one_hot <= lowest(reclaimable_q & ~slot_valid);
      end else if (staged_upper != '0) begin
        victim_one_hot <= lowest(staged_upper);
      end else begin
        victim_one_hot <= lowest(reclaimable_q);
      end
    end
  end

  // Take free slots first, then staged bricks in turn from the last one replaced. The victim comes from the
  // reclaimable slots of the cycle before and is checked again before it is used.
  assign staged_upper = reclaimable_q & victim_above;

  always_ff @(posedge clk) begin
    reclaimable_q <= slot_reclaimable;
  end

  // An unmatched request that finds no free slot goes back to its port and is looked up again later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      port_pointer <= '0;
      victim_above <= '1;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_full != '0 && !staging_invalidate) begin
            state <= STATE_LOOKUP;
            port_pointer <= picked_port + 1'b1;
          end
        end
        STATE_LOOKUP: begin
          state <= staging_invalidate ? STATE_IDLE : STATE_ACT;
        end
        STATE_ACT: begin
          if (act_done || staging_invalidate || !hit && !victim_usable) begin
            state <= STATE_IDLE;
          end
          if (allocate && slot_valid[victim]) begin
            victim_above <= above(victim_one_hot);
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // slot updates
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
      if (allocate && victim_one_hot[slot]) begin
        slot_brick[slot] <= lookup_brick;
      end
    end
  end

  // The interconnect reset ends every fetch in flight as a brick with an error, so that its requesters are still
  // answered. A frame start drops only idle staged bricks, because a slot that is fetching or waiting for its
  // broadcast still has a requester.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_error <= '0;
      for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
        slot_pending[slot] <= '0;
        slot_written[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < STAGING_SLOTS; slot++) begin
        logic chosen;
        logic fetching;
        logic [PARTITIONS-1:0] port_bit;
        logic [1:0] written_here;
        chosen = allocate && victim_one_hot[slot];
        fetching = slot_valid[slot] && !slot_filled[slot];
        port_bit = '0;
        port_bit[lookup_port] = 1'b1;
        written_here[0] = written_valid[0] && written_slot[0] == STAGING_SLOT_W'(slot);
        written_here[1] = written_valid[1] && written_slot[1] == STAGING_SLOT_W'(slot);

        if (chosen) begin
          slot_valid[slot] <= 1'b1;
        end else if (staging_invalidate && slot_filled[slot] && slot_pending[slot] == '0 && !slot_busy[slot]) begin
          slot_valid[slot] <= 1'b0;
        end

        if (chosen) begin
          slot_pending[slot] <= port_bit;
        end else if (join_request && hit_slot == STAGING_SLOT_W'(slot)) begin
          if (take_valid && take_slot == STAGING_SLOT_W'(slot)) begin
            slot_pending[slot] <= port_bit;
          end else begin
            slot_pending[slot] <= slot_pending[slot] | port_bit;
          end
        end else if (take_valid && take_slot == STAGING_SLOT_W'(slot)) begin
          slot_pending[slot] <= '0;
        end

        if (chosen) begin
          slot_error[slot] <= 1'b0;
        end else if (fetch_abort && fetching) begin
          slot_error[slot] <= 1'b1;
        end else if (read_error && read_error_slot == STAGING_SLOT_W'(slot)) begin
          slot_error[slot] <= 1'b1;
        end else if (staging_error && staging_error_slot == STAGING_SLOT_W'(slot)) begin
          slot_error[slot] <= 1'b1;
        end

        if (chosen) begin
          slot_written[slot] <= '0;
        end else if (fetch_abort && fetching) begin
          slot_written[slot] <= ALL_WRITTEN;
        end else if (!slot_filled[slot]) begin
          slot_written[slot] <= slot_written[slot] + WRITTEN_W'(written_here[0]) + WRITTEN_W'(written_here[1]);
        end
      end
    end
  end

  // Pick the brick that staging stores with inverted parity
  // The first read allocated after a frame start with INJECT_STAGING is marked until its slot is allocated again.
  // A frame start without it disarms a mark that no read took, so that a frame which read nothing leaves none.
  if (PARITY) begin : g_inject
    logic inject_waiting;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inject_waiting <= 1'b0;
        inject_valid <= 1'b0;
      end else if (inject_start) begin
        inject_waiting <= 1'b1;
        inject_valid <= 1'b0;
      end else if (inject_cancel) begin
        inject_waiting <= 1'b0;
      end else if (allocate && inject_waiting) begin
        inject_waiting <= 1'b0;
        inject_valid <= 1'b1;
      end else if (allocate && victim == inject_slot) begin
        inject_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && inject_waiting) begin
        inject_slot <= victim;
      end
    end
  end else begin : g_no_inject
    assign inject_valid = 1'b0;
    assign inject_slot = '0;
  end

  assign slot_failed = slot_error;

  // broadcast read-out
  assign take_mask = slot_pending[take_slot];
  assign take_brick = slot_brick[take_slot];
  assign take_error = slot_error[take_slot];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!take_valid || (slot_valid[take_slot] && slot_filled[take_slot]))
        else $error("slot %0d broadcast before its 16 beats were written", take_slot);
      assert (!take_valid || slot_pending[take_slot] != '0)
        else $error("slot %0d broadcast with no target", take_slot);
      for (int macro = 0; macro < 2; macro++) begin
        assert (!written_valid[macro] || (slot_valid[written_slot[macro]] && !slot_filled[written_slot[macro]]))
          else $error("beat written into slot %0d, which is not being fetched", written_slot[macro]);
      end
      assert (state != STATE_ACT || $onehot0(match_q))
        else $error("brick %h is held in more than one slot", lookup_brick);
      assert (!allocate || !id_busy[victim])
        else $error("slot %0d reused while its read ID is busy", victim);
    end
  end

endmodule
