// Plane stepper

module mpr_plane_stepper
  import mpr_pkg::*;
#(
  parameter int REORDER_DEPTH = 40
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          frame_start,
  input  logic [2:0][COORD_W-1:0]       start_point,
  input  logic [2:0][COORD_W-1:0]       u_step,
  input  logic [2:0][COORD_W-1:0]       v_step,
  input  logic [2:0][COORD_W-1:0]       group_step,
  input  logic [2:0][COORD_W-1:0]       normal_step,
  input  logic [4:0]                    group_last,
  input  logic [9:0]                    row_last,
  input  logic [$clog2(MAX_SLAB)-1:0]   sample_last,

  input  logic                          bank_free,
  input  logic                          bank_busy,
  input  logic                          can_allocate,
  input  logic                          squash,
  input  logic                          squash_stall,
  input  logic                          commit,
  input  logic                          entry_freed,
  input  logic [7:0]                    stamp,

  output logic                          sample_valid,
  output logic [2:0][COORD_W-1:0]       sample_point,
  output logic                          sample_pixel_end,
  output logic                          sample_group_end,
  output logic                          sample_frame_end,
  output logic                          sample_bank,
  output logic [7:0]                    sample_stamp
);

  localparam int CREDIT_W = $clog2(REORDER_DEPTH + 1);
  localparam int PIXEL_W = $clog2(GROUP_PIXELS);
  localparam int SAMPLE_W = $clog2(MAX_SLAB);
  localparam int REPLAY_DEPTH = 4;

  logic [2:0][COORD_W-1:0]                   row_point;
  logic [2:0][COORD_W-1:0]                   group_point;
  logic [2:0][COORD_W-1:0]                   pixel_point;
  logic [2:0][COORD_W-1:0]                   point;
  logic [2:0][COORD_W-1:0]                   next_sample_point;
  logic [2:0][COORD_W-1:0]                   next_pixel_point;
  logic [2:0][COORD_W-1:0]                   next_group_point;
  logic [2:0][COORD_W-1:0]                   next_row_point;
  logic [SAMPLE_W-1:0]                       sample_index;
  logic [PIXEL_W-1:0]                        pixel_index;
  logic [4:0]                                group_index;
  logic [9:0]                                row_index;
  logic                                      walk_valid;
  logic                                      pixel_end;
  logic                                      group_end;
  logic                                      frame_end;

  logic [REPLAY_DEPTH-1:0][2:0][COORD_W-1:0] replay_point;
  logic [REPLAY_DEPTH-1:0][2:0]              replay_flags;
  logic [1:0]                                tail;
  logic [1:0]                                emit_pointer;
  logic [1:0]                                commit_pointer;
  logic [1:0]                                committed;
  logic [1:0]                                replay_used;
  logic                                      replay_hold;
  logic                                      replay_bank;
  logic                                      emit_allowed;
  logic                                      replay_pending;
  logic                                      emit_replay;
  logic                                      emit_new;
  logic [CREDIT_W-1:0]                       credits_used;

  // Flag the end of pixel, group and frame
  assign pixel_end = sample_index == sample_last;
  assign group_end = pixel_end && pixel_index == PIXEL_W'(GROUP_PIXELS - 1);
  assign frame_end = group_end && group_index == group_last && row_index == row_last;

  // Step every level of the walk
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign next_sample_point[axis] = point[axis] + normal_step[axis];
    assign next_pixel_point[axis] = pixel_point[axis] + u_step[axis];
    assign next_group_point[axis] = group_point[axis] + group_step[axis];
    assign next_row_point[axis] = row_point[axis] + v_step[axis];
  end

  // Choose between replay and a new sample.
  // A sample may also go out into a taken bank cycle, because the tag stage squashes it if it needs
  // the banks at insert. The first sample replayed after a stall is a known miss, so it goes as soon
  // as a miss can be allocated, and the first after a bank squash waits for a free bank cycle.
  assign committed = commit_pointer + 2'(commit);
  assign replay_used = tail - committed;
  assign replay_pending = emit_pointer != tail;
  assign emit_allowed = replay_hold ? can_allocate : bank_free || (bank_busy && !replay_bank);
  assign emit_replay = replay_pending && emit_allowed && !squash;
  assign emit_new = !replay_pending && walk_valid && emit_allowed && !squash
                    && replay_used != 2'd3 && credits_used < CREDIT_W'(REORDER_DEPTH);

  // Walk the plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (frame_start) begin
      walk_valid <= 1'b1;
    end else if (emit_new && frame_end) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_point <= start_point;
      group_point <= start_point;
      pixel_point <= start_point;
      point <= start_point;
      sample_index <= '0;
      pixel_index <= '0;
      group_index <= 5'd0;
      row_index <= 10'd0;
    end else if (emit_new) begin
      if (!pixel_end) begin
        point <= next_sample_point;
        sample_index <= sample_index + SAMPLE_W'(1);
      end else if (!group_end) begin
        pixel_point <= next_pixel_point;
        point <= next_pixel_point;
        sample_index <= '0;
        pixel_index <= pixel_index + PIXEL_W'(1);
      end else if (group_index != group_last) begin
        group_point <= next_group_point;
        pixel_point <= next_group_point;
        point <= next_group_point;
        sample_index <= '0;
        pixel_index <= '0;
        group_index <= group_index + 5'd1;
      end else begin
        row_point <= next_row_point;
        group_point <= next_row_point;
        pixel_point <= next_row_point;
        point <= next_row_point;
        sample_index <= '0;
        pixel_index <= '0;
        group_index <= 5'd0;
        row_index <= row_index + 10'd1;
      end
    end
  end

  // Keep every sample until it passes the tag stage
  always_ff @(posedge clk) begin
    if (emit_new) begin
      replay_point[tail] <= point;
      replay_flags[tail] <= {frame_end, group_end, pixel_end};
    end
  end

  // A squash rewinds emission to the oldest sample that has not passed the tag stage.
  // A sample that passed the tag stage is reported one cycle later, so it is added where the
  // commit pointer is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 2'd0;
      emit_pointer <= 2'd0;
      commit_pointer <= 2'd0;
      replay_hold <= 1'b0;
      replay_bank <= 1'b0;
    end else begin
      if (emit_new) begin
        tail <= tail + 2'd1;
      end
      if (squash) begin
        emit_pointer <= committed;
      end else if (emit_new || emit_replay) begin
        emit_pointer <= emit_pointer + 2'd1;
      end
      if (commit) begin
        commit_pointer <= commit_pointer + 2'd1;
      end
      if (squash) begin
        replay_hold <= squash_stall;
        replay_bank <= !squash_stall;
      end else if (emit_replay) begin
        replay_hold <= 1'b0;
        replay_bank <= 1'b0;
      end
    end
  end

  // Count window credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else if (emit_new && !entry_freed) begin
      credits_used <= credits_used + CREDIT_W'(1);
    end else if (!emit_new && entry_freed) begin
      credits_used <= credits_used - CREDIT_W'(1);
    end
  end

  // Register the emitted sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= emit_new || emit_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pending) begin
      sample_point <= replay_point[emit_pointer];
      {sample_frame_end, sample_group_end, sample_pixel_end} <= replay_flags[emit_pointer];
    end else begin
      sample_point <= point;
      {sample_frame_end, sample_group_end, sample_pixel_end} <= {frame_end, group_end, pixel_end};
    end
    sample_bank <= bank_free;
    sample_stamp <= stamp;
  end

endmodule
