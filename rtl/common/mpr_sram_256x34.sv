// Parity-protected brick cache bank

module mpr_sram_256x34 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic chip_en;
  logic macro_write_en;

  // Keep the array quiet while the chains shift
  assign chip_en = (read_en | write_en) & ~scan_en;
  assign macro_write_en = write_en & ~scan_en;

  fakeram7_256x34 u_macro (
    .clk(clk),
    .ce_in(chip_en),
    .we_in(macro_write_en),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
