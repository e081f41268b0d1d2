# Parity-protected top constraints, functional mode

# Base top in this mode
source constraints/mpr_top/func.sdc

# Partition views and error outputs
source constraints/mprp_top/ports.sdc
