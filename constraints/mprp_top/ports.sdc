# Parity-protected top ports

# Partition views
# The derivative's partition macro is mprp_part, which the base top's view derate does not name. Its views
# lump the same clock tree and output stage into each arc, so they take the same derate, one point more
# than the cells. Flat timing reads the partition as cells, and then the list is empty.
set parity_partition_views [get_lib_cells -quiet */mprp_part]
if {[llength $parity_partition_views]} {
  set_timing_derate -early 0.94 -cell_delay $parity_partition_views
  set_timing_derate -late 1.06 -cell_delay $parity_partition_views
}

# Error outputs
# err_bank and err_staging leave registers in clk at the west edge, beside the command stream, and the
# SoC's fault collector takes them with that stream's budget.
set error_outputs [get_ports {err_bank[*] err_staging}]
set_output_delay {*}$core_outside -max 380 $error_outputs
set_output_delay {*}$core_outside -min 0 $error_outputs
