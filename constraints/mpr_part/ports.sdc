# Partition port budgets

# Every partition input and output is registered at the pin edge, so the partition's side of a
# port path is one register, a buffer and the wire to the edge. The top's side runs from a register
# in the centre-line strip along the spine to the pin: up to about 150 um of buffered wire, 100 ps
# of skew across the hierarchy and the setup of its own register. The top therefore gets 60% of the
# period (498 ps of 830 in func and capture, 2400 ps of 4000 in shift) and the partition keeps 40%
# (332 ps and 1600 ps). Minimum delays are 0, so hold at the pins is closed inside the partition.
set top_share 0.6
set outside_max [expr {$top_share * $clock_period}]
set outside_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set reset_inputs [get_ports rst_n]
set_input_delay {*}$outside -max $outside_max $reset_inputs
set_input_delay {*}$outside -min $outside_min $reset_inputs

# Configuration
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_start}]
set_input_delay {*}$outside -max $outside_max $config_inputs
set_input_delay {*}$outside -min $outside_min $config_inputs

# Miss request
set miss_inputs [get_ports miss_ready]
set miss_outputs [get_ports {miss_valid miss_brick[*]}]
set_input_delay {*}$outside -max $outside_max $miss_inputs
set_input_delay {*}$outside -min $outside_min $miss_inputs
set_output_delay {*}$outside -max $outside_max $miss_outputs
set_output_delay {*}$outside -min $outside_min $miss_outputs

# Fill bus
set fill_inputs [get_ports {fill_announce fill_target fill_brick[*] fill_valid fill_beat[*] fill_error fill_data[*]}]
set_input_delay {*}$outside -max $outside_max $fill_inputs
set_input_delay {*}$outside -min $outside_min $fill_inputs

# Results and events
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_pixel[*] res_eog res_eof evt_frame_done evt_error}]
set_input_delay {*}$outside -max $outside_max $result_inputs
set_input_delay {*}$outside -min $outside_min $result_inputs
set_output_delay {*}$outside -max $outside_max $result_outputs
set_output_delay {*}$outside -min $outside_min $result_outputs

# Scan
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $outside_max $test_inputs
set_input_delay {*}$outside -min $outside_min $test_inputs
set_output_delay {*}$outside -max $outside_max $test_outputs
set_output_delay {*}$outside -min $outside_min $test_outputs
