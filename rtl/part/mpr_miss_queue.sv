// Miss request queue

module mpr_miss_queue
  import mpr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,

  output logic              pop_valid,
  input  logic              pop_ready,
  output logic [SLOT_W-1:0] pop_slot,

  output logic              empty
);

  localparam int POINTER_W = $clog2(MAX_MISSES);
  localparam int COUNT_W = $clog2(MAX_MISSES + 1);

  logic [MAX_MISSES-1:0][SLOT_W-1:0] entry_slot;
  logic [POINTER_W-1:0]              write_pointer;
  logic [POINTER_W-1:0]              read_pointer;
  logic [COUNT_W-1:0]                count;
  logic                              pop;

  assign pop = pop_valid && pop_ready;
  assign pop_valid = count != '0;
  assign pop_slot = entry_slot[read_pointer];
  assign empty = count == '0;

  // Store the slot of each new miss
  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_pointer] <= push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (!push && pop) begin
        count <= count - COUNT_W'(1);
      end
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

  // Check the depth
  always_ff @(posedge clk) begin
    if (checked && rst_n && push && !pop) begin
      assert (count != COUNT_W'(MAX_MISSES))
      else $error("miss queue overflow");
    end
  end

endmodule
