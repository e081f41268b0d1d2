# Oise-MPR top (mpr_top), 1.2 GHz grade, in shift: power and IR drop
include = ["signoff/mpr_top_1200.limits.toml", "signoff/mpr_top.bumps.toml", "build/signoff/mpr_part_1200_shift.power.toml"]
design = "designs/mpr_top_1200_shift.json"

related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
part_views = "build/mpr_part_1200/final"
top_build = "build/mpr_top_1200"

[files]
synth = "$top_build/synth/mpr_top.v"
def = "$top_build/final/mpr_top.def"
gds = "$top_build/final/mpr_top.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The partitions shift in the workload as their routed netlist, because their RTL has no chains and its
# checks would read the shifted data at its inputs as traffic.
[[macro]]
name = "mpr_part"
lef = "$part_views/mpr_part.lef"
gds = "$part_views/mpr_part.gds"
lib = { slow = "$part_views/mpr_part_slow.lib", typical = "$part_views/mpr_part_typical.lib", fast = "$part_views/mpr_part_fast.lib" }
model = ["$part_views/mpr_part.v"]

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

# Shift workload
# Power is counted once every chain of the five stagger groups is full, while half of the flops change in
# each cycle. Each partition counts with the power of its own shift run (signoff/mpr_part_1200_shift.toml).
# The sign-off command takes a block's power only from a run that read the block's GDS, which that run
# does not, so make power-top-shift writes its figure into the included file under build/signoff.
# The staging SRAMs are disabled while scan_en is high and count only with their Liberty.
[power]
mode = "shift"
workload = "test=shift +top_chains=8 +part_chains=32"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
