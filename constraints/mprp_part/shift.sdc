# Parity-protected partition constraints, shift mode

# Base partition in this mode
source constraints/mpr_part/shift.sdc

# Parity event
source constraints/mprp_part/ports.sdc
