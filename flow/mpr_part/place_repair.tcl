# Setup repair after placement

# Time the placed wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup
# The bank data lanes leave the scan flops through their QN outputs, and the single-drive inverters
# that synthesis put behind them each load eight lane multiplexers, with 400 ps edges once placed.
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
estimate_parasitics -placement

# Report after repair
report_worst_slack -max -digits 1
report_tns -digits 1
puts "place: setup repair done, [sta::network_leaf_instance_count] cells"
