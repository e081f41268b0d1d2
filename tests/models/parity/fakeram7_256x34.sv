// Behavioural model of the 256x34 SRAM macro, with census and planted upsets

module fakeram7_256x34 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [33:0]    wd_in,
  output logic [33:0]    rd_out
);

  import mpr_sram_upset_pkg::*;

  logic [33:0] memory [0:255];
  string       location;
  int          part;
  int          index;

  // Count this location where the testbench can see it
  initial begin
    location = $sformatf("%m");
    part = path_number(location, "u_part");
    index = path_number(location, "g_bank[");
    macros_256x34++;
    census_paths.push_back(location);
  end

  // Write replaces the word; a read returns the old word after the edge
  always @(posedge clk) begin
    logic [33:0] word;
    if (ce_in) begin
      if (we_in) begin
        rd_out <= memory[addr_in];
        word = wd_in ^ 34'(take(MACRO_BANK, part, index, ON_WRITE, 256'(wd_in), location, int'(addr_in)));
        memory[addr_in] = word;
      end else begin
        memory[addr_in] = memory[addr_in]
                          ^ 34'(take(MACRO_BANK, part, index, ON_READ, 256'(memory[addr_in]), location,
                                     int'(addr_in)));
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
