include = "signoff/mpr_top.limits.toml"
design = "design.json"

# The five scan clocks are phased copies of one tester clock.
related_clocks = [["scan_clk_top", "scan_clk_p0", "scan_clk_p1", "scan_clk_p2", "scan_clk_p3"]]

[vars]
part_views = "build/mpr_part/final"

[files]
synth = "build/mpr_top/synth/mpr_top.v"
def = "build/mpr_top/final/mpr_top.def"
gds = "build/mpr_top/final/mpr_top.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mpr_part"
lef = "$part_views/mpr_part.lef"
gds = "$part_views/mpr_part.gds"
lib = { slow = "$part_views/mpr_part_slow.lib", typical = "$part_views/mpr_part_typical.lib", fast = "$part_views/mpr_part_fast.lib" }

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

# Test port budgets
# The tester's scan ports take a fifth of the period in the functional modes and of the 800 ps
# stagger step in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1886]
output_ns = [0.0, 0.1886]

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

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "pix_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside resets, each synchronized by a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "pix_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives the resets"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
