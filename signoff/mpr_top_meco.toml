# Oise-MPR top (mpr_top): release 1.2's metal-only ECO
include = ["signoff/mpr_top.limits.toml", "signoff/mpr_top.bumps.toml", "signoff/mpr_top.common.toml"]
design = "designs/mpr_top_meco.json"

# The patched RTL is synthesized again as the reference of equiv, and the ECO's layout stays in a folder of
# its own, so release 1.1's files remain as built.
[files]
synth = "build/mpr_top_meco/synth/mpr_top.v"
def = "build/mpr_top_meco/final/mpr_top.def"
gds = "build/mpr_top_meco/final/mpr_top.gds"

# Frozen start
# The start is the DEF of release 1.1's final database, copied beside it by make meco-start, because the
# sign-off command reads a database in OpenROAD, which cannot read the layout tool's own.
[frozen]
start = "build/mpr_top_meco/start/mpr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_5_sdfh_a", "spare_5_sdfh_b", "spare_13_sdfh_a"]
reason = "the ECO connects the clock pins of these three spare flops, tied low at the start, to the clk tree leaves of their clusters' neighbours, whose path from the clock multiplexer passes no clock gate; no other clock pin, clock cell or clock net changes"

# A metal-only change adds, removes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
