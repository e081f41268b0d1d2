# Partition hand-off timing views

# Read one corner and the routed partition
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# Write the layout abstract
# Every layer that the partition routes is blocked over its outline, so the top crosses it only on M7.
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "views: $::env(LEF_FILE)"
}

# Annotate the routed wires
read_spef $::env(SPEF_FILE)

# Read the constraints without port drivers
# A driver on the clock port would count into every arc of the model (25 ps on ASAP7). The derates stay,
# since the timer applies them to the model's setup and hold checks and not to its delays, which the top
# derates as those of one of its own cells.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the timing model
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name [[ord::get_db_block] getName] $::env(MODEL_FILE)
puts "views: $::env(MODEL_FILE)"
