# Oise-MPR parity-protected partition (mprp_part), in shift: power and IR drop
include = "signoff/mprp_part.limits.toml"
design = "designs/mprp_part_shift.json"

[files]
synth = "build/mprp_part/synth/mprp_part.v"
def = "build/mprp_part/final/mprp_part.def"
gds = "build/mprp_part/final/mprp_part.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mprp_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mprp_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mprp_part/capture.sdc"]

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
