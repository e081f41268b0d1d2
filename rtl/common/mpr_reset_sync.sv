// Reset synchronizer

module mpr_reset_sync #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  localparam int COUNT_W = $clog2(HOLD_CYCLES + 1);

  logic               stage1;
  logic               stage2;
  logic [COUNT_W-1:0] hold_count;
  logic               held_rst_n;

  // Both edges of the reset are taken through two flops, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Stretch every reset that the synchronizer catches to a full reset of the domain, so that a pulse of one
  // or two edges never leaves a cross-domain handshake half done.
  always_ff @(posedge clk) begin
    if (!stage2) begin
      hold_count <= COUNT_W'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign held_rst_n = stage2 && (hold_count == '0);

  // Let the tester drive the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n_async : held_rst_n;

endmodule
