# Partition view as release 1.0 wrote it

# Read one corner and the routed partition
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# Annotate the routed wires
read_spef $::env(SPEF_FILE)

# Read the constraints without port drivers and derates
# A driver on the clock port would count into every arc of the model (25 ps on ASAP7), and the top derates
# the model as one of its own cells, so neither goes into the view.
set ::clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
rename set_timing_derate kept_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_timing_derate {}
rename kept_set_driving_cell set_driving_cell
rename kept_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the timing model
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name mpr_part $::env(MODEL_FILE)
puts "views: $::env(MODEL_FILE)"
