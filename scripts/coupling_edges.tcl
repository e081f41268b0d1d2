# Aggressor edges of a routed level

# Refuse a missing input
foreach file [concat $::env(LIB_FILES) [list $::env(DB_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)]] {
  if {![file readable $file]} {
    puts "edges: FAIL, input $file is missing"
    exit 1
  }
}

# Time the level at the fast corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set shortest $::env(SHORTEST_NET)
puts "edges: [file tail $::env(DB_FILE)] with [file tail $::env(SPEF_FILE)], nets of $shortest um or more"

# Take the faster edge at each driver
# The fast analysis gives the sharpest edge that reaches a pin. A pin that the mode holds constant has none
# and is counted apart.
set long_edges {}
set short_edges {}
set constant 0
set drivers [concat [get_pins -hierarchical -filter "direction == output" *] [all_inputs]]
foreach driver $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL"} {
    puts "edges: FAIL, net [get_full_name $net] is not in the database"
    exit 1
  }
  set wire [$db_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($scale)}]
  set edge [expr {min([get_property $driver slew_min_rise], [get_property $driver slew_min_fall])}]
  if {$edge <= 0.0} {
    incr constant
  } elseif {$length >= $shortest} {
    lappend long_edges $edge
  } else {
    lappend short_edges $edge
  }
}
if {[llength $long_edges] == 0 || [llength $short_edges] == 0} {
  puts "edges: FAIL, no switching net of either length"
  exit 1
}

# Report the percentiles
set long_edges [lsort -real $long_edges]
set count [llength $long_edges]
set figures {}
foreach rank {1 5 50} {
  set index [expr {min($count - 1, $count * $rank / 100)}]
  lappend figures [format "%s%% %.1f ps" $rank [lindex $long_edges $index]]
}
puts "edges: [llength $drivers] drivers, $constant held constant by the mode"
puts "edges: $count nets of $shortest um or more, fastest [format %.1f [lindex $long_edges 0]] ps, [join $figures {, }]"
puts "edges: [llength $short_edges] shorter nets, fastest [format %.1f [lindex [lsort -real $short_edges] 0]] ps"
