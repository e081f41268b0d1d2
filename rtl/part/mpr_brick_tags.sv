// Brick tag lookup

module mpr_brick_tags
  import mpr_pkg::*;
#(
  parameter bit PARITY = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                frame_start,
  input  logic                                blank,
  input  logic [2:0][VOXEL_INDEX_W-1:0]       dim_last,

  input  logic                                sample_valid,
  input  logic [2:0][COORD_W-1:0]             sample_point,
  input  logic                                sample_pixel_end,
  input  logic                                sample_group_end,
  input  logic                                sample_frame_end,
  input  logic                                sample_bank,
  input  logic [7:0]                          sample_stamp,

  output logic                                squash,
  output logic                                squash_stall,
  output logic                                can_allocate,

  output logic                                lookup_valid,
  output logic                                lookup_inside,
  output logic                                lookup_hit,
  output logic [SLOT_W-1:0]                   lookup_slot,
  output logic [2:0][2:0]                     lookup_offset,
  output logic [2:0][WEIGHT_W-1:0]            lookup_weight,
  output logic                                lookup_pixel_end,
  output logic                                lookup_group_end,
  output logic                                lookup_frame_end,
  output logic [7:0]                          lookup_stamp,

  input  logic                                release_valid,
  input  logic [SLOT_W-1:0]                   release_slot,

  input  logic                                announce_valid,
  input  logic [BRICK_W-1:0]                  announce_brick,
  output logic                                fill_start,
  output logic [SLOT_W-1:0]                   fill_slot,

  input  logic                                fill_done,
  input  logic [SLOT_W-1:0]                   fill_done_slot,

  output logic                                miss_valid,
  input  logic                                miss_ready,
  output logic [BRICK_W-1:0]                  miss_brick,

  output logic                                idle,

  input  logic                                check_error,
  input  logic [SLOT_W-1:0]                   check_slot,
  input  logic                                check_epoch,
  output logic [TAG_ENTRIES-1:0]              slot_epoch,
  output logic                                parity_report
);

  localparam int COUNT_W = 6;
  localparam int OUTSTANDING_W = $clog2(MAX_MISSES + 1);
  localparam int PAIRS = TAG_ENTRIES * (TAG_ENTRIES - 1) / 2;

  // Bit of the entry pair (first, second), first < second
  function automatic int pair_index(int first, int second);
    return first * (2 * TAG_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [2:0]                             axis_inside;
  logic [2:0][BRICK_AXIS_W-1:0]           split_brick;
  logic [2:0][2:0]                        split_offset;
  logic [2:0][WEIGHT_W-1:0]               split_weight;

  logic                                   stage_valid;
  logic                                   stage_inside;
  logic [BRICK_W-1:0]                     stage_brick;
  logic [2:0][2:0]                        stage_offset;
  logic [2:0][WEIGHT_W-1:0]               stage_weight;
  logic                                   stage_pixel_end;
  logic                                   stage_group_end;
  logic                                   stage_frame_end;
  logic                                   stage_bank;
  logic [7:0]                             stage_stamp;

  logic [TAG_ENTRIES-1:0]                 slot_valid;
  logic [TAG_ENTRIES-1:0]                 slot_pending;
  logic [TAG_ENTRIES-1:0][BRICK_W-1:0]    slot_tag;
  logic [TAG_ENTRIES-1:0][COUNT_W-1:0]    use_count;
  logic [TAG_ENTRIES-1:0]                 eligible;
  logic [OUTSTANDING_W-1:0]               outstanding;

  logic [TAG_ENTRIES-1:0]                 match;
  logic [TAG_ENTRIES-1:0]                 empty_entry;
  logic [TAG_ENTRIES-1:0]                 candidate;
  logic [PAIRS-1:0]                       pair_older;
  logic [TAG_ENTRIES-1:0][TAG_ENTRIES-1:0] older;
  logic [TAG_ENTRIES-1:0]                 victim_onehot;
  logic [SLOT_W-1:0]                      match_slot;
  logic [SLOT_W-1:0]                      victim_slot;
  logic                                   stage_live;
  logic                                   lookup_needed;
  logic                                   needs_bank;
  logic                                   bank_squash;
  logic                                   miss;
  logic                                   allocate;
  logic                                   stall;
  logic                                   commit;
  logic [TAG_ENTRIES-1:0]                 increment;
  logic [TAG_ENTRIES-1:0]                 decrement;
  logic [TAG_ENTRIES-1:0]                 allocate_onehot;
  logic [TAG_ENTRIES-1:0]                 done_onehot;
  logic [TAG_ENTRIES-1:0]                 announce_match;
  logic [SLOT_W-1:0]                      announce_slot;
  logic                                   queue_empty;
  logic [SLOT_W-1:0]                      miss_slot;
  logic                                   released;
  logic [SLOT_W-1:0]                      released_slot;
  logic [TAG_ENTRIES-1:0]                 counted;
  logic [TAG_ENTRIES-1:0]                 allocated;
  logic [TAG_ENTRIES-1:0]                 free;
  logic                                   queue_push;
  logic [SLOT_W-1:0]                      queue_slot;
  logic [TAG_ENTRIES-1:0]                 invalidate_onehot;

  // Split brick and offset
  for (genvar axis = 0; axis < 3; axis++) begin : g_split
    logic [COORD_W-FRAC_W-2:0] whole;
    logic [VOXEL_INDEX_W-1:0]  index;

    assign whole = sample_point[axis][COORD_W-2:FRAC_W];
    assign index = sample_point[axis][FRAC_W +: VOXEL_INDEX_W];

    // A point exactly on the last voxel is inside, so its zero-weight upper corner reads brick padding.
    assign axis_inside[axis] = !sample_point[axis][COORD_W-1]
                               && (whole < (COORD_W-FRAC_W-1)'(dim_last[axis])
                                   || (whole == (COORD_W-FRAC_W-1)'(dim_last[axis])
                                       && sample_point[axis][FRAC_W-1:0] == '0));

    // Divide by 7 as (index + 1) * 585 / 4096, which is exact for 0 to 1023.
    // The offset is index - 7 * brick, whose low 3 bits equal those of index + brick.
    assign split_brick[axis] = BRICK_AXIS_W'(({12'd0, index} * 22'd585 + 22'd585) >> 12);
    assign split_offset[axis] = index[2:0] + split_brick[axis][2:0];
    assign split_weight[axis] = sample_point[axis][FRAC_W-1 -: WEIGHT_W];
  end

  // Register the split sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sample_valid && !squash;
    end
  end

  always_ff @(posedge clk) begin
    stage_inside <= &axis_inside && !blank;
    stage_brick <= {split_brick[2], split_brick[1], split_brick[0]};
    stage_offset <= split_offset;
    stage_weight <= split_weight;
    stage_pixel_end <= sample_pixel_end;
    stage_group_end <= sample_group_end;
    stage_frame_end <= sample_frame_end;
    stage_bank <= sample_bank;
    stage_stamp <= sample_stamp;
  end

  // Compare the tags
  for (genvar slot = 0; slot < TAG_ENTRIES; slot++) begin : g_compare
    assign match[slot] = (slot_valid[slot] || slot_pending[slot]) && slot_tag[slot] == stage_brick;
    assign announce_match[slot] = slot_pending[slot] && slot_tag[slot] == announce_brick;
  end

  always_comb begin
    match_slot = '0;
    announce_slot = '0;
    for (int slot = 0; slot < TAG_ENTRIES; slot++) begin
      if (match[slot]) begin
        match_slot = match_slot | SLOT_W'(slot);
      end
      if (announce_match[slot]) begin
        announce_slot = announce_slot | SLOT_W'(slot);
      end
    end
  end

  // Pick the victim: an invalid entry if there is one, else the least recently used of the others.
  // The order of use is total, so exactly one candidate has no older candidate.
  assign empty_entry = eligible & ~slot_valid;
  assign candidate = |empty_entry ? empty_entry : eligible;

  for (genvar slot = 0; slot < TAG_ENTRIES; slot++) begin : g_victim
    logic [TAG_ENTRIES-1:0] beaten;

    for (genvar other = 0; other < TAG_ENTRIES; other++) begin : g_other
      if (other == slot) begin : g_self
        assign beaten[other] = 1'b0;
      end else begin : g_pair
        assign beaten[other] = candidate[other] && older[other][slot];
      end
    end

    assign victim_onehot[slot] = candidate[slot] && !(|beaten);
  end

  always_comb begin
    victim_slot = '0;
    for (int slot = 0; slot < TAG_ENTRIES; slot++) begin
      if (victim_onehot[slot]) begin
        victim_slot = victim_slot | SLOT_W'(slot);
      end
    end
  end

  // Decide hit, allocation or stall.
  // A sample emitted without a bank cycle goes on only if it does not read the banks at insert,
  // that is as a miss or as a wait on a pending slot whose fill is not completing now.
  assign can_allocate = outstanding != OUTSTANDING_W'(MAX_MISSES)
                        && !(queue_push && outstanding == OUTSTANDING_W'(MAX_MISSES - 1))
                        && |eligible;
  assign stage_live = stage_valid && !squash;
  assign lookup_needed = stage_live && stage_inside;
  assign needs_bank = !stage_inside || |(match & (slot_valid | done_onehot));
  assign bank_squash = stage_live && !stage_bank && needs_bank;
  assign miss = lookup_needed && !(|match);
  assign allocate = miss && can_allocate;
  assign stall = miss && !can_allocate;
  assign commit = stage_live && !stall && !bank_squash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash <= 1'b0;
      squash_stall <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      squash <= stall || bank_squash;
      squash_stall <= stall;
      lookup_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_inside <= stage_inside;
    lookup_hit <= |(match & slot_valid);
    lookup_slot <= |match ? match_slot : victim_slot;
    lookup_offset <= stage_offset;
    lookup_weight <= stage_weight;
    lookup_pixel_end <= stage_pixel_end;
    lookup_group_end <= stage_group_end;
    lookup_frame_end <= stage_frame_end;
    lookup_stamp <= stage_stamp;
  end

  // Lower a use count one cycle after its bank read, which keeps the read mux off the count path.
  // The slot then stays ineligible for one more cycle, which is safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_slot <= release_slot;
  end

  // Update slot states
  assign allocate_onehot = {TAG_ENTRIES{allocate}} & victim_onehot;
  assign increment = {TAG_ENTRIES{lookup_needed}} & match
                     & ({TAG_ENTRIES{stage_bank}} | ~(slot_valid | done_onehot));
  assign decrement = {TAG_ENTRIES{released}} & (TAG_ENTRIES'(1) << released_slot);
  assign done_onehot = {TAG_ENTRIES{fill_done}} & (TAG_ENTRIES'(1) << fill_done_slot);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      slot_valid <= '0;
      slot_pending <= '0;
    end else begin
      slot_valid <= (slot_valid & ~allocate_onehot & ~invalidate_onehot) | done_onehot;
      slot_pending <= (slot_pending & ~done_onehot) | allocate_onehot;
    end
  end

  // A slot may be evicted only with no sample between tag compare and bank read and no fill pending.
  // Each count takes its changes one cycle late, from registers. The free register adds this cycle's
  // hits through one gate, and the slot allocated in the last cycle is masked where it is used,
  // so the victim is exact in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= '0;
      allocated <= '0;
    end else begin
      counted <= increment | allocate_onehot;
      allocated <= allocate_onehot;
    end
  end

  assign eligible = free & ~allocated;

  for (genvar slot = 0; slot < TAG_ENTRIES; slot++) begin : g_count
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] settled;
    logic               vacant;
    logic               next_vacant;

    assign settled = count + COUNT_W'(counted[slot]) - COUNT_W'(decrement[slot]);
    assign next_vacant = !increment[slot] && settled == '0
                         && (frame_start || !(slot_pending[slot] && !done_onehot[slot]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        vacant <= 1'b1;
      end else begin
        count <= settled;
        vacant <= next_vacant;
      end
    end

    assign use_count[slot] = count;
    assign free[slot] = vacant;
  end

  // Keep the order of use, from the registered hit or allocation of the last cycle.
  // Each pair of entries shares one bit, set while the lower-numbered entry is the older of the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_older <= '1;
    end else begin
      for (int slot = 0; slot < TAG_ENTRIES; slot++) begin
        for (int other = slot + 1; other < TAG_ENTRIES; other++) begin
          if (counted[slot]) begin
            pair_older[pair_index(slot, other)] <= 1'b0;
          end else if (counted[other]) begin
            pair_older[pair_index(slot, other)] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < TAG_ENTRIES; slot++) begin : g_age
    for (genvar other = 0; other < TAG_ENTRIES; other++) begin : g_pair
      if (other == slot) begin : g_self
        assign older[slot][other] = 1'b0;
      end else if (other > slot) begin : g_upper
        assign older[slot][other] = pair_older[pair_index(slot, other)];
      end else begin : g_lower
        assign older[slot][other] = !pair_older[pair_index(other, slot)];
      end
    end
  end

  // Drop a brick in which a bank read found a parity error
  // Each allocation flips the entry's epoch, so an error invalidates the entry only while it still holds the
  // brick that was read. Its use count fell at the read, and a miss may already have taken the slot. The
  // error is reported once for each brick, also for one whose slot was taken before its first error came.
  if (PARITY) begin : g_parity
    logic [TAG_ENTRIES-1:0]      epoch;
    logic [TAG_ENTRIES-1:0][1:0] reported;
    logic [TAG_ENTRIES-1:0]      error_onehot;

    assign error_onehot = {TAG_ENTRIES{check_error}} & (TAG_ENTRIES'(1) << check_slot);
    assign invalidate_onehot = error_onehot & slot_valid & ~(epoch ^ {TAG_ENTRIES{check_epoch}});
    assign parity_report = check_error && !reported[check_slot][check_epoch];
    assign slot_epoch = epoch;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        epoch <= '0;
        reported <= '0;
      end else begin
        epoch <= epoch ^ allocate_onehot;
        for (int slot = 0; slot < TAG_ENTRIES; slot++) begin
          if (allocate_onehot[slot]) begin
            reported[slot][!epoch[slot]] <= 1'b0;
          end
          if (error_onehot[slot]) begin
            reported[slot][check_epoch] <= 1'b1;
          end
        end
      end
    end
  end else begin : g_no_parity
    assign invalidate_onehot = '0;
    assign parity_report = 1'b0;
    assign slot_epoch = '0;
  end

  // Count outstanding misses from the registered allocation
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      outstanding <= '0;
    end else if (queue_push && !fill_done) begin
      outstanding <= outstanding + OUTSTANDING_W'(1);
    end else if (!queue_push && fill_done) begin
      outstanding <= outstanding - OUTSTANDING_W'(1);
    end
  end

  // Write the tag of a new miss
  for (genvar slot = 0; slot < TAG_ENTRIES; slot++) begin : g_tag
    logic               tag_clk;
    logic [BRICK_W-1:0] tag;

    mpr_clock_gate u_tag_gate (
      .clk(clk),
      .enable(allocate_onehot[slot]),
      .scan_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= stage_brick;
    end

    assign slot_tag[slot] = tag;
  end

  // Find the slot of an announced fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
    end else begin
      fill_start <= announce_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= announce_slot;
  end

  // Queue miss requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    queue_slot <= victim_slot;
  end

  mpr_miss_queue u_miss_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_slot(queue_slot),
    .pop_valid(miss_valid),
    .pop_ready(miss_ready),
    .pop_slot(miss_slot),
    .empty(queue_empty)
  );

  assign miss_brick = slot_tag[miss_slot];
  assign idle = outstanding == '0 && queue_empty && !queue_push;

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

  // Check fills and releases against the slot states
  always_ff @(posedge clk) begin
    if (checked && rst_n && announce_valid) begin
      assert ($onehot(announce_match))
      else $error("targeted fill of brick %h matches no single pending slot", announce_brick);
    end
    if (checked && rst_n && fill_done) begin
      assert (slot_pending[fill_done_slot])
      else $error("fill completed into slot %0d, which has no pending miss", fill_done_slot);
    end
    if (checked && rst_n && released) begin
      assert (use_count[released_slot] != '0)
      else $error("bank read released slot %0d with a use count of zero", released_slot);
    end
    if (checked && rst_n && allocate) begin
      assert ($onehot(victim_onehot))
      else $error("no single victim among candidates %b", candidate);
    end
  end

endmodule
