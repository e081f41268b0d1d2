# Parity-protected partition ports

# Parity event
# evt_parity is registered at the pin edge like the other events, so it takes their budget.
set parity_outputs [get_ports evt_parity]
set_output_delay {*}$outside -max $outside_max $parity_outputs
set_output_delay {*}$outside -min $outside_min $parity_outputs
