# Asynchronous resets

set reset_ports [get_ports {rst_n pix_rst_n axi_rst_n}]
# Bound each reset pin at one core period, because it enters a synchronizer and, in test mode, also drives
# its synchronized reset directly, with no clock of its own to time it against.
set_max_delay -ignore_clock_latency 943 -from $reset_ports
# Drop hold on the reset pins, which change with no clock of their own to hold against.
set_false_path -hold -from $reset_ports
