# Parity-protected partition constraints, capture mode

# Base partition in this mode
source constraints/mpr_part/capture.sdc

# Parity event
source constraints/mprp_part/ports.sdc
