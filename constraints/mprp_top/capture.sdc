# Parity-protected top constraints, capture mode

# Base top in this mode
source constraints/mpr_top/capture.sdc

# Partition views and error outputs
source constraints/mprp_top/ports.sdc
