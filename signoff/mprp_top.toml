# Oise-MPR parity-protected top (mprp_top)
include = ["signoff/mprp_top.limits.toml", "signoff/mprp_top.bumps.toml"]
design = "designs/mprp_top.json"

# The five scan clocks are phased copies of one tester clock.
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[files]
synth = "build/mprp_top/synth/mprp_top.v"
def = "build/mprp_top/final/mprp_top.def"
gds = "build/mprp_top/final/mprp_top.gds"

[vars]
part_views = "build/mprp_part/final"

# The SRAM models count their instances and plant upsets, so a run can show that it simulates the
# derivative's SRAMs: 256x34 banks in the partitions, and a 256x32 parity SRAM beside each staging SRAM.
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x32.sv"]

# The partition is the derivative's, and its power and verdict come from its own run.
[[macro]]
name = "mprp_part"
lef = "$part_views/mprp_part.lef"
gds = "$part_views/mprp_part.gds"
lib = { slow = "$part_views/mprp_part_slow.lib", typical = "$part_views/mprp_part_typical.lib", fast = "$part_views/mprp_part_fast.lib" }
report = "build/signoff/mprp_part/report.json"

# Staging parity errors
[[extra_bench]]
top = "mprp_top_error_tb"
files = ["model/mpr_ref_pkg.sv", "tb/mpr_axi_slave_model.sv", "tb/mpr_cmd_driver.sv", "tb/mpr_out_monitor.sv",
  "tests/benches/mprp_top_error_tb.sv"]
plusargs = ["+test=staging_sweep", "+test=late_joiner", "+test=keep_inject", "+test=inject_bank", "+test=axi_reset",
  "+test=core_reset", "+test=two_bits"]
timescale = "1ns/1ps"

# Short interconnect resets against a waiting AR
[[extra_bench]]
top = "mprp_top_reset_race_tb"
files = ["model/mpr_ref_pkg.sv", "tb/mpr_axi_slave_model.sv", "tb/mpr_cmd_driver.sv", "tb/mpr_out_monitor.sv",
  "tests/benches/mprp_top_reset_race_tb.sv"]
inc = ["tests/benches"]
plusargs = ["+test=two_edges", "+test=one_edge"]
timescale = "1ns/1ps"

# Staging injection in a frame that reads no brick
[[extra_bench]]
top = "mprp_top_inject_tb"
files = ["model/mpr_ref_pkg.sv", "tb/mpr_axi_slave_model.sv", "tb/mpr_cmd_driver.sv", "tb/mpr_out_monitor.sv",
  "tests/benches/mprp_top_inject_tb.sv"]
plusargs = ["+test=outside", "+test=rejected"]
timescale = "1ns/1ps"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mprp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mprp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mprp_top/capture.sdc"]

# Functional workload
# Power and IR drop are taken over the workload's fill window, in which a fill beat is on the bus and both
# staging SRAMs are accessed in every cycle. The testbench prints the window's first and last R beat as
# the figures named here. Each partition counts with the power of its own run, which is taken
# over its all-hit window. The SRAM Liberty charges 3.24 mW at this clock whether or not a macro is
# accessed, so each staging SRAM gets the rest of its 10.23 mW here. That charge already covers a staging
# parity SRAM accessed every cycle (2.84 mW), which needs nothing more. The bump feed points of both rails
# are in signoff/mprp_top.bumps.toml.
[power]
mode = "func"
workload = "test=workload"
from_ns = "fill_window_start_ns"
to_ns = "fill_window_end_ns"
macro_mw.fakeram7_256x256 = 6.99

# Test port budgets
# The tester's scan ports take a fifth of the period in the functional modes and of the 4.0 ns
# shift period in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "s_cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_out_*"
modes = ["shift"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Scan lockups
# Each partition's lockups are clocked from its trunk, with its clock pin, about 245 ps before the core
# flops' mean arrival at SS. They take the tester's scan_in_pK ports, which are idle outside shift, and in
# shift they are the only registers of their scan clock.
[[timing.offset]]
name = ["u_scan_lockup0.g_bit*", "u_scan_lockup1.g_bit*", "u_scan_lockup2.g_bit*", "u_scan_lockup3.g_bit*"]
reason = "scan lockup latches on the partition's clock branch, which hold each partition scan input until the partition's first flops have captured; the scan_in_pK ports are driven only in shift, where they are timed against these latches alone"

# Crossings
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_clock_reset.u_axi_reset_sync.early_stage", "u_axi_reader.ar_valid_q", "u_axi_reader.outstanding"]
modes = ["func"]
reason = "the raw interconnect reset takes ARVALID and the AXI reader's accept low at once, and early_stage, a flop of its own beside the synchronizer's first stage, holds them low at the edge after a pulse, so that the engine and an interconnect on the same reset agree on every AR transfer; a fall close to an edge may settle early_stage, the request register or an outstanding bit either way, each a state that the reader can be in, and the synchronized reset clears the reader's two edges later while ARVALID stays low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "pix_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside resets, each taken only by the first stage of its own reset synchronizer, whose test bypass is a kept AO22 cell that test_mode low shuts off"

[[crossing]]
scheme = "other"
from = ["rst_n", "pix_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets, changing them only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_merge.u_fifo.write_gray", "u_output_merge.u_fifo.read_gray"]
reason = "Gray-coded pointers of the output FIFO, one register a bit, through two-flop synchronizers. A pointer moves by one code step at a time, and jumps only in the two-sided reset while the receiving side is held."

[[crossing]]
scheme = "synchroniser"
from = ["u_output_merge.u_fifo.write_rst_n_late", "u_output_merge.u_fifo.read_rst_n_late"]
reason = "reset flags of the output FIFO, each a single register in its own clock ahead of a two-flop synchronizer, and held for at least the 16 cycles of the domain's reset stretch"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_merge.u_fifo.write_reset_seen_late", "u_output_merge.u_fifo.read_reset_seen_late"]
reason = "acknowledgements of the FIFO reset flags, each a single register behind the flag's synchronizer, sent back through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_output_merge.u_fifo.entries"]
to = ["u_output_merge.u_fifo.read_data"]
reason = "FIFO words, loaded into the pixel-side output register only when the synchronized write pointer shows them written, and unchanged from their write until the read pointer passes them"

# Constant and unread AXI signals
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]"]
reason = "a brick is read as one aligned burst of 512 bytes, so ARADDR bits 8 to 0 are always zero (Oise-MPR interface, section AXI read master)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every read is a brick in the same burst format, ARLEN 15, ARSIZE 5 and ARBURST INCR (Oise-MPR interface, section AXI read master)"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "a read is in error only on SLVERR (2) or DECERR (3), which RRESP[1] alone tells from OKAY (0) and EXOKAY (1) (Oise-MPR interface, section Top ports)"

# Scan
[[allow]]
what = "latch"
names = ["u_scan_lockup0.g_bit*", "u_scan_lockup1.g_bit*", "u_scan_lockup2.g_bit*", "u_scan_lockup3.g_bit*"]
reason = "scan lockup latches, one on every partition scan input, open while the partition's clock is low, so that the partition's first flops, clocked several hundred picoseconds after the top, get half a shift period of hold"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
