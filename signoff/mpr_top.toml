# Oise-MPR top (mpr_top): release 1.1's sources and layout
include = ["signoff/mpr_top.limits.toml", "signoff/mpr_top.bumps.toml", "signoff/mpr_top.common.toml"]
design = "design.json"

[files]
synth = "build/mpr_top/synth/mpr_top.v"
def = "build/mpr_top/final/mpr_top.def"
gds = "build/mpr_top/final/mpr_top.gds"
