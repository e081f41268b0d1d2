# Hold paths through repair buffers

foreach file [concat $::env(LIB_FILES) [list $::env(DB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    puts "hold: FAIL, input $file is missing"
    exit 1
  }
}

# Read one corner, the database and its extraction
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the ports that the repair freed
# The repair after the tree lifts the case analysis of the test controls, so that it also sees the scan
# paths, and the buffers are judged on the same paths here.
if {[llength $::env(FREE_PORTS)]} {
  unset_case_analysis [get_ports $::env(FREE_PORTS)]
}
puts "hold: [file tail $::env(DB_FILE)] with [file tail $::env(SDC_FILE)], ports freed: $::env(FREE_PORTS)"

# Find the repair buffers
set cells [get_cells -quiet $::env(MATCH)]
if {![llength $cells]} {
  puts "hold: FAIL, no cell matches $::env(MATCH)"
  exit 1
}
set outputs [get_pins -of_objects $cells -filter "direction == output"]
puts "hold: [llength $cells] cells match $::env(MATCH)"

# proc launch_arrival: the clock's arrival at the register that starts a path, or the port's own arrival
proc launch_arrival {start_pin first_arrival} {
  set cell [get_cells -quiet -of_objects $start_pin]
  if {$cell eq ""} {
    return $first_arrival
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {![llength $clock_pins]} {
    return $first_arrival
  }
  get_property [lindex $clock_pins 0] arrival_min_rise
}

# Write the worst hold path of each endpoint behind them
# Times are in ps. The delay of the matching cells on a path is the arrival at each one's output less that
# at its input.
set out [open $::env(OUT_FILE) w]
puts $out [join {endpoint startpoint slack arrival required target crpr margin launch match_delay matches} \t]
set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set points [$end points]
  set start_pin [[lindex $points 0] pin]
  set match_delay 0.0
  set matches {}
  set previous_arrival 0.0
  set previous_cell ""
  foreach point $points {
    set cell_name [get_full_name [get_cells -quiet -of_objects [$point pin]]]
    if {$cell_name eq $previous_cell && [string match $::env(MATCH) $cell_name]} {
      set match_delay [expr {$match_delay + [$point arrival] - $previous_arrival}]
      lappend matches $cell_name
    }
    set previous_arrival [$point arrival]
    set previous_cell $cell_name
  }
  set times [lmap time [list [$end slack] [$end data_arrival_time] [$end data_required_time] [$end target_clk_arrival] \
    [$end check_crpr] [$end margin]] { format %.2f [sta::time_sta_ui $time] }]
  set launch [format %.2f [launch_arrival $start_pin [sta::time_sta_ui [[lindex $points 0] arrival]]]]
  puts $out [join [concat [list [get_full_name [$end pin]] [get_full_name $start_pin]] $times \
    [list $launch [format %.2f [sta::time_sta_ui $match_delay]] [join $matches ,]]] \t]
}
close $out
puts "hold: [llength $ends] endpoints written to $::env(OUT_FILE)"

# proc worst_slack: the worst slack of the paths from or to a set of pins, or fail where there is none
proc worst_slack {side direction pattern} {
  set pins [get_pins -quiet $pattern]
  set ends [find_timing_paths $direction $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $pins] || ![llength $ends]} {
    puts "hold: FAIL, no $side path $direction $pattern"
    exit 1
  }
  set end [lindex $ends 0]
  format "%.2f ps at %d pins matching %s, %s" [sta::time_sta_ui [$end slack]] [llength $pins] $pattern \
    [get_full_name [$end pin]]
}

# Report the slack left at the partition boundary
# It shows how far a change of the clock tree could move the partitions against the top's flops.
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) ne ""} {
  puts "hold: worst slack [worst_slack min -to $::env(CHECK_PINS)]"
}
if {[info exists ::env(SETUP_FROM)] && $::env(SETUP_FROM) ne ""} {
  puts "hold: worst setup slack [worst_slack max -from $::env(SETUP_FROM)]"
}
