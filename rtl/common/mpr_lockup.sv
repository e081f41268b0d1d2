// Scan lockup latches

module mpr_lockup #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Pass the scan inputs while the clock is low
  // Each latch closes on the rising edge that the chain's first flop captures on, and opens half a
  // period later, so the chain keeps its length and its first flop gets half a period of hold.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DLLx1_ASAP7_75t_R u_latch (
      .CLK(clk),
      .D(d[bit_index]),
      .Q(q[bit_index])
    );
  end

endmodule
