// Interconnect reset race testbench, base engine

module mpr_top_reset_race_tb;

`include "mpr_reset_race_body.svh"

  mpr_top dut (.*);

endmodule
