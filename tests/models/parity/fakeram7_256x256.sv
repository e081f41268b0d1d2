// Behavioural model of the 256x256 SRAM macro, with census and planted upsets

module fakeram7_256x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  import mpr_sram_upset_pkg::*;

  logic [255:0] memory [0:255];
  string        location;
  int           index;

  // Count this location where the testbench can see it
  initial begin
    location = $sformatf("%m");
    index = path_number(location, "g_macro[");
    macros_256x256++;
    census_paths.push_back(location);
  end

  // Write replaces the word; a read returns the old word after the edge.
  // Every write is mirrored for the parity macro beside this one.
  always @(posedge clk) begin
    logic [255:0] word;
    if (ce_in) begin
      if (we_in) begin
        rd_out <= memory[addr_in];
        word = wd_in ^ take(MACRO_STAGING, -1, index, ON_WRITE, wd_in, location, int'(addr_in));
        memory[addr_in] = word;
        if (index == 0 || index == 1) begin
          staging_words[index][addr_in] = wd_in;
        end
      end else begin
        memory[addr_in] = memory[addr_in]
                          ^ take(MACRO_STAGING, -1, index, ON_READ, memory[addr_in], location, int'(addr_in));
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
