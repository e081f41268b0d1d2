// Bank cycle reservations

module mpr_bank_schedule
  import mpr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fill_claim,
  input  logic wake_claim,

  output logic hit_free,
  output logic hit_busy,
  output logic wake_free
);

  // Bit k marks the bank cycle k cycles ahead as taken. A sample emitted now reads 4 cycles ahead and
  // a woken sample picked now reads 5 ahead. A fill whose announcement is seen now writes its beats
  // FILL_LEAD to FILL_LEAD + 15 cycles ahead, and they are set one position lower because the
  // register shifts as it is written.
  localparam int LAST = FILL_LEAD + BRICK_BEATS - 2;

  logic [LAST:4] reserved;
  logic [LAST:4] next_reserved;

  always_comb begin
    next_reserved = {1'b0, reserved[LAST:5]};
    if (fill_claim) begin
      next_reserved[LAST:FILL_LEAD-1] = '1;
    end
    if (wake_claim) begin
      next_reserved[4] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= next_reserved;
    end
  end

  assign hit_free = !reserved[4];
  assign wake_free = !reserved[5];

  // A sample sent into three taken bank cycles loses nothing if the tag stage squashes it
  assign hit_busy = &reserved[6:4];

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

  // Check that fills never meet a reservation
  always_ff @(posedge clk) begin
    if (checked && rst_n && fill_claim) begin
      assert (reserved[LAST:FILL_LEAD] == '0)
      else $error("fill announced over reserved bank cycles");
    end
  end

endmodule
