# Constraints of one mode for the hand-off

# Read the slow corner and the routed level
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Read the mode behind the built tree
# The port budgets then name the register clock pin nearest the mean arrival as their reference, so the
# written file needs neither the project's common constraint files nor the sign-off command's procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as read
write_sdc -no_timestamp $::env(OUTPUT_FILE)
set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "views: $::env(OUTPUT_FILE), mode $::env(MODE), clocks [join $clocks {, }]"
