// Reset synchronizer

module mpr_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are taken through two flops, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Let the tester drive the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
