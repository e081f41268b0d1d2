# Oise-MPR partition (mpr_part), 1.2 GHz grade, in shift: power and IR drop
include = "signoff/mpr_part_1200.limits.toml"
design = "designs/mpr_part_1200_shift.json"

[files]
synth = "build/mpr_part_1200/synth/mpr_part.v"
def = "build/mpr_part_1200/final/mpr_part.def"
gds = "build/mpr_part_1200/final/mpr_part.gds"

[[macro]]
name = "fakeram7_256x32"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mpr_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpr_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mpr_part/capture.sdc"]

# Shift workload
# Power is counted once every chain is full, while half of the flops change in each cycle. The run
# must find all eight chains, which only the routed netlist has.
[power]
mode = "shift"
workload = "test=shift +chains=8"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
