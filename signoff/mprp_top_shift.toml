# Oise-MPR parity-protected top (mprp_top), in shift: power and IR drop
include = ["signoff/mprp_top.limits.toml", "signoff/mprp_top.bumps.toml", "build/signoff/mprp_part_shift.power.toml"]
design = "designs/mprp_top_shift.json"

related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
part_views = "build/mprp_part/final"
top_build = "build/mprp_top"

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

# The partitions shift in the workload as their routed netlist, because their RTL has no chains and its
# checks would read the shifted data at its inputs as traffic.
[[macro]]
name = "mprp_part"
lef = "$part_views/mprp_part.lef"
gds = "$part_views/mprp_part.gds"
lib = { slow = "$part_views/mprp_part_slow.lib", typical = "$part_views/mprp_part_typical.lib", fast = "$part_views/mprp_part_fast.lib" }
model = ["$part_views/mprp_part.v"]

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

# Shift workload
# Power is counted once every chain of the five stagger groups is full, while half of the flops change in
# each cycle. Each partition counts with the power of its own shift run (signoff/mprp_part_shift.toml).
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
