# Top ECO on the routed database

set output_dir $::env(OUTPUT_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)

# Read both corners and the routed top
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco_start.spef

# Read the constraints behind the tree
# The test controls are freed as in the clock tree stage, so that the scan paths are checked for hold
# at the functional clock rate, which covers the slower shift.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]

# Time the partition scan inputs as in shift
# The clock tree stage does the same: in shift these inputs count from the clock at the partition's lockups.
foreach part {0 1 2 3} {
  set lockup_clock [get_pins "u_scan_lockup${part}.g_bit\\\[0\\\].u_latch/CLK"]
  set_input_delay -clock clk -reference_pin $lockup_clock -min 0 [get_ports "scan_in_p${part}\\\[*\\\]"]
}
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/eco_start.spef
}

# proc report_slack: worst setup and hold at each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s %s setup wns %.1f ps, hold wns %.1f ps" $label $corner $setup $hold]
  }
}
report_slack start

# Decide whether anything needs repair
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet margins of %s and %s ps, database unchanged" \
    $setup_wns $hold_wns $setup_margin $hold_margin]
  write_db $output_dir/5_route.odb
  exit
}

# Record the start state
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
if {$hold_wns < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {max(0, $setup_margin)}]
}
if {$setup_wns < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}

# Find the new and resized cells
set changed_nets [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    if {[dict get $start_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      continue
    }
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: $added cells added, $resized resized, [dict size $changed_nets] nets to route again"

# Legalize only the new and resized cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Route the touched nets again
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $output_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Report the result on fresh wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/eco_end.spef
}
report_slack end
write_db $output_dir/5_route.odb
