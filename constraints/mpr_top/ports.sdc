# Top port budgets

# The neighbouring blocks close their interfaces at the same clock insertion, so every budget counts from
# the mean clock arrival at the registers. Minimum delays are 0.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set pixel_outside [at_mean_arrival $pixel_clock]

# AXI4 read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arid[*] m_axi_rready}]
set_input_delay {*}$core_outside -max 425 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 425 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Command stream
set command_inputs [get_ports {s_cmd_tdata[*] s_cmd_tvalid s_cmd_tlast}]
set command_outputs [get_ports s_cmd_tready]
set_input_delay {*}$core_outside -max 380 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 380 $command_outputs
set_output_delay {*}$core_outside -min 0 $command_outputs

# Output stream
set stream_inputs [get_ports m_out_tready]
set stream_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser[*]}]
set_input_delay {*}$pixel_outside -max 830 $stream_inputs
set_input_delay {*}$pixel_outside -min 0 $stream_inputs
set_output_delay {*}$pixel_outside -max 830 $stream_outputs
set_output_delay {*}$pixel_outside -min 0 $stream_outputs

# Scan ports
# The top's chains 0 to 6 run through its core tree and chain 7 through its pixel tree, so each chain's ports
# take the clock of its tree. Each partition's chains take that partition's clock. Every scan port takes a
# fifth of its clock's period outside, so the spine's wiring from the south edge to a partition pin fits in
# the 60% of the period that the partition leaves the top.
set core_chains {0 1 2 3 4 5 6}
set scan_port_groups [list \
  $core_clock [lmap chain $core_chains { format {scan_in_top[%d]} $chain }] \
    [lmap chain $core_chains { format {scan_out_top[%d]} $chain }] \
  $pixel_clock {scan_in_top[7]} {scan_out_top[7]}]
foreach part {0 1 2 3} clock $partition_clocks {
  lappend scan_port_groups $clock "scan_in_p${part}\[*\]" "scan_out_p${part}\[*\]"
}
foreach {clock inputs outputs} $scan_port_groups {
  set outside [at_mean_arrival $clock]
  set scan_budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $scan_budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $scan_budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}
