# Partition ECO on the routed database

source flow/common/coupling_repair.tcl
source flow/common/eco_route.tcl
set output_dir $::env(OUTPUT_DIR)

# Read the libraries and the routed partition
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Decide whether anything needs repair
# COUPLING_LIST holds the nets that the crosstalk check found over its bound on these wires.
if {[llength [read_coupling_list $::env(COUPLING_LIST)]] == 0} {
  puts "eco: no net over the crosstalk bound, database unchanged"
  write_db $output_dir/5_route.odb
  exit
}
set start_masters [record_masters]
remove_fillers
global_route -start_incremental

# Mend the nets over the crosstalk bound
set spaced [space_nets [repair_coupling $::env(COUPLING_LIST) eco] eco]

# Legalize and route the changes
route_changes $start_masters $spaced M6 $output_dir/eco_drc.rpt $::env(FILL_CELLS) eco

# Extract the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco_end.spef
write_db $output_dir/5_route.odb
