# Functional constraints with a missing port

source constraints/mpr_top/func.sdc

# Name a port that the top does not have, which the exception count must refuse.
set_false_path -hold -from [get_ports axi_reset_n]
