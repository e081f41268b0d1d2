# Setup paths of one release

# The constraints run in this scope and set variables of their own, so the names below keep clear of theirs.
set release $::env(RELEASE)
set traced_ends $::env(ENDPOINTS)
set traced_starts $::env(STARTPOINTS)

# proc refuse: stop on an input that is missing or a point that is not in the netlist
proc refuse {text} {
  global release
  puts "trace: $release FAIL $text"
  exit 1
}

# Refuse a missing input
foreach file [concat $::env(LIB_FILES) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    refuse "input $file is missing"
  }
}
puts "trace: $release reads $::env(TOP_NETLIST)"

# Link the top with the partition view
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)
read_spef $::env(TOP_SPEF)

# Read the mode behind the built tree
# The port budgets count from the mean clock arrival, so the parasitics are read before the constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "trace: $release linked [llength [get_cells *]] instances"

# List the worst flop and SRAM inputs
# These are the points of the setup margin of the flat timing check, without the lockups.
set memories [get_cells -quiet -filter "is_memory == 1" *]
set points [concat [all_registers -edge_triggered -data_pins] \
  [get_pins -quiet -of_objects $memories -filter "direction == input && is_register_clock == 0"]]
set slacks {}
foreach pin $points {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    continue
  }
  lappend slacks [list [get_full_name $pin] $slack]
}
if {![llength $slacks]} {
  refuse "no setup slack at any flop or SRAM input"
}
foreach entry [lrange [lsort -real -index 1 $slacks] 0 [expr {$::env(WORST_COUNT) - 1}]] {
  puts [format "trace: %s endpoint %.2f ps %s" $release [lindex $entry 1] [lindex $entry 0]]
}

# Report the traced paths
# Each endpoint gets its worst path and the worst path from each traced startpoint that reaches it, so that
# the same path can be set beside its twin in the other release.
foreach name $traced_ends {
  set end_pin [get_pins -quiet $name]
  if {$end_pin eq ""} {
    refuse "endpoint $name is not in the netlist"
  }
  puts "trace: $release path to $name, worst"
  report_checks -path_delay max -to $end_pin -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins} -digits 2
  puts "trace: $release path end"
  foreach start $traced_starts {
    set start_pin [get_pins -quiet $start]
    if {$start_pin eq ""} {
      set start_pin [get_ports -quiet $start]
    }
    if {$start_pin eq ""} {
      refuse "startpoint $start is not in the netlist"
    }
    if {![llength [find_timing_paths -path_delay max -from $start_pin -to $end_pin]]} {
      puts "trace: $release no path from $start to $name"
      continue
    }
    puts "trace: $release path to $name, from $start"
    report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded \
      -fields {slew capacitance fanout input_pins} -digits 2
    puts "trace: $release path end"
  }
}

# Write the cone of the traced registers
# The cone is walked back from the data pins through every driver up to registers, SRAMs and ports.
set cone_pins [get_pins -quiet $::env(CONE_PINS)]
if {$cone_pins eq ""} {
  refuse "no pin matches $::env(CONE_PINS)"
}
set stops {}
foreach cell [concat [all_registers -cells] $memories] {
  dict set stops [get_full_name $cell] 1
}
set seen {}
set queue $cone_pins
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name [get_property $cell ref_name]
    if {![dict exists $stops $name]} {
      lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
  }
}
set cone [open $::env(CONE_FILE) w]
dict for {name master} $seen {
  puts $cone "$name\t$master"
}
close $cone
puts "trace: $release cone of [llength $cone_pins] pins, [dict size $seen] cells, in $::env(CONE_FILE)"
