# Oise-MPR top (mpr_top), 1.2 GHz grade, in the all-hit window: power
include = ["signoff/mpr_top_1200.limits.toml", "signoff/mpr_top.bumps.toml"]
design = "$top_design"

related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
part_views = "build/mpr_part_1200/final"
top_build = "build/mpr_top_1200"
top_design = "designs/mpr_top_1200.json"

[files]
synth = "$top_build/synth/mpr_top.v"
def = "$top_build/final/mpr_top.def"
gds = "$top_build/final/mpr_top.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The partition is the 1.2 GHz grade's, and its power and verdict come from that grade's own run.
[[macro]]
name = "mpr_part"
lef = "$part_views/mpr_part.lef"
gds = "$part_views/mpr_part.gds"
lib = { slow = "$part_views/mpr_part_slow.lib", typical = "$part_views/mpr_part_typical.lib", fast = "$part_views/mpr_part_fast.lib" }
report = "build/signoff/mpr_part_1200/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mpr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mpr_top/capture.sdc"]

# All-hit window of the functional workload
# The IR sum takes the top's cells from whichever of this window and the fill window (signoff/mpr_top_1200.toml)
# loads them more. The testbench prints the window's first and last output beat as the figures named here.
# The staging SRAMs are idle here and count only with their Liberty.
[power]
mode = "func"
workload = "test=workload"
from_ns = "hit_window_start_ns"
to_ns = "hit_window_end_ns"
