// Interconnect reset race testbench, parity-protected engine

module mprp_top_reset_race_tb;

`include "mpr_reset_race_body.svh"

  logic [3:0] err_bank;
  logic       err_staging;

  mprp_top dut (.*);

  // A read cut by the interconnect reset makes an error slot that is never checked, so both error outputs
  // stay low
  always @(posedge clk) begin
    if (reset_checks && {err_bank, err_staging} !== '0) begin
      fail($sformatf("err_bank %b, err_staging %b with no parity error", err_bank, err_staging));
    end
  end

endmodule
