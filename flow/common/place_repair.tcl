# Setup repair after placement

# Time the placed wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Keep the input ports' buffers
# Later timing repairs may otherwise take out a port's buffer, and the sign-off wants one at every port.
# The scan inputs are left out, since the chains are ordered again after the tree.
if {[env_var_equals KEEP_INPUT_BUFFERS 1]} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [string match scan_in* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "place: $kept input port buffers kept from repair"
}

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
