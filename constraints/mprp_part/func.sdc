# Parity-protected partition constraints, functional mode

# Base partition in this mode
source constraints/mpr_part/func.sdc

# Parity event
source constraints/mprp_part/ports.sdc
