# Oise-MPR top (mpr_top) after an ECO on the routed database
# Everything of the top's own configuration holds, with the same limits. The frozen table compares the
# final layout with the routed database that the ECO stage started from.
include = ["signoff/mpr_top.toml"]

[frozen]
start = "build/mpr_top/final/mpr_top_eco_start.odb"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]
reason = "an ECO may only resize cells and add or remove buffers and inverter pairs on data nets; ports, pins, the outline, the registers and the clock tree stay as routed"
