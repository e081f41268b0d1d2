# Oise-MPR parity-protected top (mprp_top), in the all-hit window: power
include = ["signoff/mprp_top.limits.toml", "signoff/mprp_top.bumps.toml"]
design = "$top_design"

related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
part_views = "build/mprp_part/final"
top_build = "build/mprp_top"
top_design = "designs/mprp_top.json"

[files]
synth = "$top_build/synth/mprp_top.v"
def = "$top_build/final/mprp_top.def"
gds = "$top_build/final/mprp_top.gds"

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

# All-hit window of the functional workload
# The IR sum takes the top's cells from whichever of this window and the fill window (signoff/mprp_top.toml)
# loads them more. The testbench prints the window's first and last output beat as the figures named here.
# The staging SRAMs are idle here and count only with their Liberty.
[power]
mode = "func"
workload = "test=workload"
from_ns = "hit_window_start_ns"
to_ns = "hit_window_end_ns"
