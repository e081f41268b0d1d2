# Partition constraints with a missing port

source constraints/mpr_part/func.sdc

# Time an enable that mpr_part does not have
set_input_delay -clock clk 100 [get_ports cfg_enable]
