// Sample reorder window

module mpr_reorder_window
  import mpr_pkg::*;
#(
  parameter int REORDER_DEPTH = 40
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          insert_valid,
  input  logic                          insert_inside,
  input  logic                          insert_hit,
  input  logic [SLOT_W-1:0]             insert_slot,
  input  logic [2:0][2:0]               insert_offset,
  input  logic [2:0][WEIGHT_W-1:0]      insert_weight,
  input  logic                          insert_pixel_end,
  input  logic                          insert_group_end,
  input  logic                          insert_frame_end,

  input  logic                          fill_done,
  input  logic [SLOT_W-1:0]             fill_done_slot,

  input  logic                          wake_bank_free,
  output logic                          wake_claim,

  output logic                          read_valid,
  output logic                          read_direct,
  output logic                          read_inside,
  output logic [5:0]                    read_tag,
  output logic [SLOT_W-1:0]             read_slot,
  output logic [2:0][2:0]               read_offset,
  output logic [2:0][WEIGHT_W-1:0]      read_weight,

  input  logic                          result_valid,
  input  logic [5:0]                    result_tag,
  input  logic [7:0]                    result_sample,

  output logic                          retire_valid,
  input  logic                          retire_ready,
  output logic [7:0]                    retire_sample,
  output logic                          retire_pixel_end,
  output logic                          retire_group_end,
  output logic                          retire_frame_end,
  output logic                          entry_freed
);

  localparam int INDEX_W = $clog2(REORDER_DEPTH);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(REORDER_DEPTH - 1);
  localparam int GROUP = 8;
  localparam int GROUPS = (REORDER_DEPTH + GROUP - 1) / GROUP;
  localparam int PICK_W = INDEX_W + REORDER_DEPTH;

  logic [REORDER_DEPTH-1:0]                     busy;
  logic [REORDER_DEPTH-1:0]                     waiting;
  logic [REORDER_DEPTH-1:0]                     woken;
  logic [REORDER_DEPTH-1:0]                     done;
  logic [REORDER_DEPTH-1:0]                     insert_onehot;
  logic [REORDER_DEPTH-1:0]                     result_onehot;
  logic [REORDER_DEPTH-1:0]                     retire_onehot;
  logic [REORDER_DEPTH-1:0]                     tail_onehot;
  logic [REORDER_DEPTH-1:0]                     wake_match;
  logic [REORDER_DEPTH-1:0]                     older;
  logic [REORDER_DEPTH-1:0]                     pick_onehot;
  logic [PICK_W-1:0]                           oldest_woken;
  logic [PICK_W-1:0]                           lowest_woken;
  logic [REORDER_DEPTH-1:0]                     older_woken;
  logic [PICK_W-1:0]                           pick;

  logic [REORDER_DEPTH-1:0][SLOT_W-1:0]         entry_slot;
  logic [REORDER_DEPTH-1:0][2:0][2:0]           entry_offset;
  logic [REORDER_DEPTH-1:0][2:0][WEIGHT_W-1:0]  entry_weight;
  logic [REORDER_DEPTH-1:0][2:0]                entry_flags;
  logic [REORDER_DEPTH-1:0][7:0]                entry_result;

  logic [INDEX_W-1:0]                           head;
  logic [INDEX_W-1:0]                           tail;
  logic                                         wake_valid;
  logic [SLOT_W-1:0]                            wake_slot;
  logic                                         insert_wake_valid;
  logic [SLOT_W-1:0]                            insert_wake_slot;
  logic                                         ready_at_insert;
  logic                                         direct_issue;
  logic                                         advance;
  logic [INDEX_W-1:0]                           pick_index;
  logic [2:0]                                   pick_valid;
  logic [2:0][INDEX_W-1:0]                      pick_delay;
  logic [SLOT_W-1:0]                            picked_slot;
  logic [2:0][2:0]                              picked_offset;
  logic [2:0][WEIGHT_W-1:0]                     picked_weight;
  logic                                         tail_done;
  logic [7:0]                                   tail_result;
  logic [2:0]                                   tail_flags;
  logic                                         issue_valid;
  logic [INDEX_W-1:0]                           issue_tag;
  logic [SLOT_W-1:0]                            issue_slot;
  logic [2:0][2:0]                              issue_offset;
  logic [2:0][WEIGHT_W-1:0]                     issue_weight;

  // Register the fill slot before the wake-up compare.
  // The sample at insert compares against its own copy, because the entries' copy drives every entry
  // and lies on the path of a direct read into the bank address register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      insert_wake_valid <= 1'b0;
    end else begin
      wake_valid <= fill_done;
      insert_wake_valid <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot <= fill_done_slot;
    insert_wake_slot <= fill_done_slot;
  end

  // Issue at insert on a hit, on the same cycle's wake-up, or for an outside sample.
  // Such a sample uses the bank cycle that the stepper found free at its emission.
  assign ready_at_insert = insert_hit || (insert_wake_valid && insert_wake_slot == insert_slot);
  assign direct_issue = insert_valid && (ready_at_insert || !insert_inside);

  // Decode the entry events
  for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_decode
    assign insert_onehot[entry] = insert_valid && head == INDEX_W'(entry);
    assign result_onehot[entry] = result_valid && result_tag == 6'(entry);
    assign tail_onehot[entry] = tail == INDEX_W'(entry);
    assign retire_onehot[entry] = advance && tail_onehot[entry];
    assign wake_match[entry] = wake_valid && waiting[entry] && entry_slot[entry] == wake_slot;
  end

  // Mark the entries from the tail up, which are older than those below it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '1;
    end else if (advance && tail == LAST_INDEX) begin
      older <= '1;
    end else begin
      older <= older & ~retire_onehot;
    end
  end

  // Find the lowest set bit, in groups of eight so that no carry runs across the whole window.
  // The result is {index, one-hot}.
  function automatic logic [PICK_W-1:0] lowest(logic [REORDER_DEPTH-1:0] bits);
    logic [GROUPS*GROUP-1:0]        padded;
    logic [GROUPS-1:0]              group_any;
    logic [GROUPS-1:0]              group_first;
    logic [GROUPS-1:0][GROUP-1:0]   member_first;
    logic [REORDER_DEPTH-1:0]       onehot;
    logic [INDEX_W-1:0]             index;
    padded = (GROUPS * GROUP)'(bits);
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |padded[GROUP * group +: GROUP];
      member_first[group] = padded[GROUP * group +: GROUP] & (~padded[GROUP * group +: GROUP] + GROUP'(1));
    end
    group_first = group_any & (~group_any + GROUPS'(1));
    onehot = '0;
    index = '0;
    for (int entry = 0; entry < REORDER_DEPTH; entry++) begin
      if (group_first[entry / GROUP] && member_first[entry / GROUP][entry % GROUP]) begin
        onehot[entry] = 1'b1;
        index = index | INDEX_W'(entry);
      end
    end
    return {index, onehot};
  endfunction

  // Pick the oldest woken sample for the bank cycle 5 ahead.
  // Both searches run side by side, and the one among entries above the tail wins if it finds one.
  assign wake_claim = |woken && wake_bank_free;
  assign older_woken = woken & older;
  assign oldest_woken = lowest(older_woken);
  assign lowest_woken = lowest(woken);
  assign pick = |older_woken ? oldest_woken : lowest_woken;
  assign pick_onehot = {REORDER_DEPTH{wake_claim}} & pick[REORDER_DEPTH-1:0];
  assign pick_index = pick[REORDER_DEPTH +: INDEX_W];

  // Track each entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      woken <= '0;
      done <= '0;
    end else begin
      busy <= (busy | insert_onehot) & ~retire_onehot;
      waiting <= (waiting & ~wake_match) | (insert_onehot & {REORDER_DEPTH{!direct_issue}});
      woken <= (woken | wake_match) & ~pick_onehot;
      done <= (done | result_onehot) & ~retire_onehot;
    end
  end

  // Store the payload of each entry
  for (genvar entry = 0; entry < REORDER_DEPTH; entry++) begin : g_entry
    logic                     entry_clk;
    logic [SLOT_W-1:0]        slot;
    logic [2:0][2:0]          offset;
    logic [2:0][WEIGHT_W-1:0] weight;
    logic [2:0]               flags;
    logic [7:0]               result;

    mpr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert_onehot[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= insert_slot;
      offset <= insert_offset;
      weight <= insert_weight;
      flags <= {insert_frame_end, insert_group_end, insert_pixel_end};
    end

    always_ff @(posedge clk) begin
      if (result_onehot[entry]) begin
        result <= result_sample;
      end
    end

    assign entry_slot[entry] = slot;
    assign entry_offset[entry] = offset;
    assign entry_weight[entry] = weight;
    assign entry_flags[entry] = flags;
    assign entry_result[entry] = result;
  end

  // Delay the pick to its bank cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 3'd0;
      issue_valid <= 1'b0;
    end else begin
      pick_valid <= {pick_valid[1:0], wake_claim};
      issue_valid <= pick_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    pick_delay <= {pick_delay[1:0], pick_index};
  end

  // Read the picked entry
  always_comb begin
    picked_slot = '0;
    picked_offset = '0;
    picked_weight = '0;
    for (int entry = 0; entry < REORDER_DEPTH; entry++) begin
      if (pick_delay[2] == INDEX_W'(entry)) begin
        picked_slot = picked_slot | entry_slot[entry];
        picked_offset = picked_offset | entry_offset[entry];
        picked_weight = picked_weight | entry_weight[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= pick_delay[2];
    issue_slot <= picked_slot;
    issue_offset <= picked_offset;
    issue_weight <= picked_weight;
  end

  // Send one read a cycle to the cache
  assign read_valid = issue_valid || direct_issue;
  assign read_direct = !issue_valid;
  assign read_inside = issue_valid || insert_inside;
  assign read_tag = issue_valid ? 6'(issue_tag) : 6'(head);
  assign read_slot = issue_valid ? issue_slot : insert_slot;
  assign read_offset = issue_valid ? issue_offset : insert_offset;
  assign read_weight = issue_valid ? issue_weight : insert_weight;

  // Advance the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (insert_valid) begin
        head <= head == LAST_INDEX ? '0 : head + INDEX_W'(1);
      end
      if (advance) begin
        tail <= tail == LAST_INDEX ? '0 : tail + INDEX_W'(1);
      end
    end
  end

  // Retire in order
  always_comb begin
    tail_done = 1'b0;
    tail_result = '0;
    tail_flags = '0;
    for (int entry = 0; entry < REORDER_DEPTH; entry++) begin
      if (tail_onehot[entry]) begin
        tail_done = tail_done | done[entry];
        tail_result = tail_result | entry_result[entry];
        tail_flags = tail_flags | entry_flags[entry];
      end
    end
  end

  assign advance = tail_done && (!retire_valid || retire_ready);
  assign entry_freed = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else if (advance) begin
      retire_valid <= 1'b1;
    end else if (retire_ready) begin
      retire_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      retire_sample <= tail_result;
      {retire_frame_end, retire_group_end, retire_pixel_end} <= tail_flags;
    end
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

  // Check the window protocol
  always_ff @(posedge clk) begin
    if (checked && rst_n && insert_valid) begin
      assert (!busy[head])
      else $error("sample inserted into busy window entry %0d", head);
    end
    if (checked && rst_n && issue_valid) begin
      assert (!direct_issue)
      else $error("woken read and direct read in one bank cycle");
    end
    if (checked && rst_n && result_valid) begin
      assert (busy[result_tag[INDEX_W-1:0]] && !waiting[result_tag[INDEX_W-1:0]])
      else $error("result for window entry %0d, which has no read outstanding", result_tag);
    end
  end

endmodule
