// Behavioural model of the 256x32 SRAM macro, with census and planted upsets

module fakeram7_256x32 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [31:0]    wd_in,
  output logic [31:0]    rd_out
);

  import mpr_sram_upset_pkg::*;

  logic [31:0] memory [0:255];
  string       location;
  int          index;
  bit          parity;
  bit          written;
  logic [7:0]  written_address;

  // Count this location where the testbench can see it. In the parity-protected engine a 256x32
  // macro only shadows a staging SRAM, so one in a brick cache means that the base engine is
  // simulated.
  initial begin
    location = $sformatf("%m");
    index = path_number(location, "g_macro[");
    parity = path_has(location, "u_parity");
    macros_256x32++;
    census_paths.push_back(location);
    if (path_has(location, "u_cache") || path_has(location, "g_bank[")) begin
      banks_256x32++;
      $display("BENCH FAIL: %s is a 256x32 bank, so the base engine is simulated", location);
    end
  end

  // Write replaces the word; a read returns the old word after the edge.
  // The beat beside a parity word is mirrored at the same edge as this write, so an upset on write
  // is matched one edge later, before any broadcast can read the word.
  always @(posedge clk) begin
    if (written && parity && (index == 0 || index == 1)) begin
      memory[written_address] = memory[written_address]
                                ^ 32'(take(MACRO_PARITY, -1, index, ON_WRITE,
                                           staging_words[index][written_address], location,
                                           int'(written_address)));
    end
    written = 1'b0;
    if (ce_in) begin
      if (we_in) begin
        rd_out <= memory[addr_in];
        memory[addr_in] = wd_in;
        written = 1'b1;
        written_address = addr_in;
      end else begin
        if (parity && (index == 0 || index == 1)) begin
          memory[addr_in] = memory[addr_in]
                            ^ 32'(take(MACRO_PARITY, -1, index, ON_READ, staging_words[index][addr_in],
                                       location, int'(addr_in)));
        end
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
