// Reset synchronizer

module mpr_reset_sync #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_early
);

  localparam int COUNT_W = $clog2(HOLD_CYCLES + 1);

  logic               stage1;
  logic               stage2;
  logic [COUNT_W-1:0] hold_count;
  logic               held_rst_n;
  logic               func_mode;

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
  // The bypass is built from kit cells that synthesis keeps, so that test_mode held low cuts the raw input
  // off every register behind it. Synthesis merges a plain select into the logic downstream.
  INVx1_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(func_mode)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(held_rst_n),
    .A2(func_mode),
    .B1(rst_n_async),
    .B2(test_mode),
    .Y(rst_n_sync)
  );

  // Cover the synchronizer's delay
  // This copy falls with the raw reset and rises only with the synchronized one, for outputs that must be low
  // for the whole reset, such as an AXI master's ARVALID. The raw pin reaches the logic behind it, whose
  // registers the synchronized reset clears two edges later. A flop of its own beside the first stage holds it
  // low at the edge after a pulse that has already ended, and keeps the first stage's only load the second.
  logic early_stage;

  always_ff @(posedge clk) begin
    early_stage <= rst_n_async;
  end

  assign rst_n_early = rst_n_async & rst_n_sync & (early_stage | test_mode);

endmodule
