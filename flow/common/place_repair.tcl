# Setup repair after placement

# Time the placed wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup
# Synthesis chose drive strengths for wires it could not see. At the partition, single-drive inverters
# behind the scan flops' QN outputs each loaded eight bank lane multiplexers, with 400 ps edges once
# placed, and at the top the AXI read ready left through an unsized gate.
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
estimate_parasitics -placement

# Report after repair
report_worst_slack -max -digits 1
report_tns -digits 1
puts "place: setup repair done, [sta::network_leaf_instance_count] cells"
