# Setup paths of a placed level

# Read the slow corner and the placed level
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# List the worst path to each endpoint
# Endpoints within SLACK_MAX of failing are listed, so that each class shows its worst path even where none fails.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
foreach path $paths {
  puts [format "path %.1f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts "paths: [llength $paths] endpoints within $::env(SLACK_MAX) ps of failing"
