# Routed database checks

read_db $::env(DB_FILE)
set failures 0

# Count the router's violations
drt::check_drc -output_file $::env(DRC_FILE)
set violations 0
if {[file exists $::env(DRC_FILE)]} {
  set report [open $::env(DRC_FILE)]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $violations router violations ([file tail $::env(DRC_FILE)])"
if {$violations} {
  incr failures
}

# Check the antenna rules
set antennas [check_antennas]
puts "route: $antennas antenna violations"
if {$antennas} {
  incr failures
}

# Check that every net is routed
if {[design_is_routed]} {
  puts "route: every net is routed"
} else {
  puts "route: FAIL, nets are left unrouted"
  incr failures
}

# Report the wire
report_wire_length -summary

if {$failures} {
  puts "route: FAIL, $failures checks failed"
  exit 1
}
puts "route: PASS"
