# Parity-protected top constraints, shift mode

# Base top in this mode
source constraints/mpr_top/shift.sdc

# Partition views and error outputs
source constraints/mprp_top/ports.sdc
