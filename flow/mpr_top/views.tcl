# Engine views for the SoC

# Read one corner, the partition model and the routed top
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# Write the layout abstract
# The top routes signals on M1 to M7 and its mesh on M8 and M9, so every layer it uses is blocked over
# the whole die and the SoC routes around the block.
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "views: $::env(LEF_FILE)"
}

# Annotate the routed wires
read_spef $::env(SPEF_FILE)

# Read the functional mode without port drivers
# The SoC drives the ports, so no driver goes into the view. The derates stay, since the timer applies
# them to the model's setup and hold checks and not to its delays, which the SoC derates as those of one
# of its own cells. The partitions stay macros with their own hand-off models of this corner.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Report what the model is built from
set partition_cell [get_property [get_cells u_part0] ref_name]
set partitions [get_cells -filter "ref_name == $partition_cell" *]
if {[llength $partitions] != 4} {
  puts "views: FAIL, [llength $partitions] $partition_cell macros found, 4 expected"
  exit 1
}
foreach clock [all_clocks] {
  puts "views: clock [get_name $clock] period [get_property $clock period] ps"
}

# Write the timing model
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(MODEL_FILE)
puts "views: $::env(MODEL_FILE)"
