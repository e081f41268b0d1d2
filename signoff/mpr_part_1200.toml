# Oise-MPR partition (mpr_part), 1.2 GHz grade
include = "signoff/mpr_part_1200.limits.toml"
design = "designs/mpr_part_1200.json"

[files]
synth = "build/mpr_part_1200/synth/mpr_part.v"
def = "build/mpr_part_1200/final/mpr_part.def"
gds = "build/mpr_part_1200/final/mpr_part.gds"

[[macro]]
name = "fakeram7_256x32"

# Wake-up train
# The woken reads of a full window must keep the stepper out of their bank cycles, which the locked
# testbench never measures.
[[extra_bench]]
top = "mpr_part_wake_tb"
files = ["model/mpr_ref_pkg.sv", "tests/benches/mpr_part_wake_tb.sv"]
plusargs = ["+test=wake_train"]
timescale = "1ns/1ps"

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

# Functional workload
# The partition's peak load is all-hit streaming, so power and IR drop are taken over the workload's
# all-hit window. Fill beats take bank cycles that hits would otherwise use, so the fill window loads
# the partition no more.
[power]
mode = "func"
workload = "test=workload"
from_ns = "hit_window_start_ns"
to_ns = "hit_window_end_ns"

# Port budgets
# Every partition pin is registered on both sides of the boundary, so the period is split with 60%
# for the top's wire and register outside and the rest for the partition's own side.
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.498]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Configuration bus
[[allow]]
what = "unread_input"
names = ["cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the widest partition register is a 29-bit coordinate, so bits 31 to 29 of a register write are ignored, as the interface specification's register map states"
