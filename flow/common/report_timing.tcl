# Timing of a placed database

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1

# List the worst setup paths
puts "== setup endpoints, slow"
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 1
puts "== setup paths, slow"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1
puts "== failing registers, slow"
report_failing_paths -format tsv -scene slow -max_count 30
puts "== hold endpoints, fast"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1

# Check slew, capacitance and fanout
puts "== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
