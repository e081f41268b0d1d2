# Setup repair after legalization

# Repair the paths that legalization stretched
# Global placement puts some crossbar cells into the blocked pin channels between bank pairs, and the
# detailed placer moves them up to 40 um, out past the bank rows. Their drivers keep the sizes chosen
# for the short wires.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
puts "place: setup repair after legalization done, [sta::network_leaf_instance_count] cells"
