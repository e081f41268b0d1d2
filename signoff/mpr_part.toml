include = "signoff/mpr_part.limits.toml"
design = "designs/mpr_part.json"

[files]
synth = "build/mpr_part/synth/mpr_part.v"
def = "build/mpr_part/final/mpr_part.def"
gds = "build/mpr_part/final/mpr_part.gds"

[[macro]]
name = "fakeram7_256x32"
