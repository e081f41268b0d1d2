# Oise-MPR parity-protected partition (mprp_part)
include = "signoff/mprp_part.limits.toml"
design = "designs/mprp_part.json"

[files]
synth = "build/mprp_part/synth/mprp_part.v"
def = "build/mprp_part/final/mprp_part.def"
gds = "build/mprp_part/final/mprp_part.gds"

# The bank models count their instances and plant upsets, so a run can show that it simulates 256x34 banks.
[[macro]]
name = "fakeram7_256x34"
model = ["tests/models/parity/mpr_sram_upset_pkg.sv", "tests/models/parity/fakeram7_256x34.sv"]

# Bank parity errors
[[extra_bench]]
top = "mprp_part_error_tb"
files = ["model/mpr_ref_pkg.sv", "tests/benches/mprp_part_error_tb.sv"]
plusargs = ["+test=bank_sweep", "+test=inject_bank", "+test=victim_race", "+test=two_bits", "+test=error_brick",
  "+test=reset_in_flight", "+test=entry_race"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "mpr_part_wake_tb"
files = ["model/mpr_ref_pkg.sv", "tests/benches/mprp_part_binding.sv", "tests/benches/mpr_part_wake_tb.sv"]
plusargs = ["+test=wake_train"]
timescale = "1ns/1ps"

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
