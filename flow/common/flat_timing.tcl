# Flat timing of the hierarchy

# The constraints run in this scope and set variables of their own (core_clock among them), so the names
# below keep clear of theirs.
set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set session "$mode $corner"
set partitions $::env(PART_INSTANCES)
set view [info exists ::env(VIEW_READING)]
if {$view} {
  set session "$mode $corner view"
}
set limited_clock $::env(CLOCK_NAME)
set findings 0

# proc finding: print a miss and count it
proc finding {text} {
  global session findings
  puts "flat: $session FAIL $text"
  incr findings
}

# Refuse a missing input
set inputs [concat $::env(LIB_FILES) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]]
if {[llength $partitions] && !$view} {
  lappend inputs $::env(PART_NETLIST) $::env(PART_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    finding "input $file is missing"
    exit 1
  }
}
puts "flat: $session, [file tail $::env(TOP_NETLIST)] with [llength $partitions] partition copies, $::env(SDC_FILE)"

# Link the top over the partition netlist
# Cell and SRAM LEFs are needed only by a timer that builds a layout database while it links.
if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {[llength $partitions] && !$view} {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_MODULE)
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell is_hierarchical] == $view} {
    finding "$instance is not linked as [expr {$view ? "the partition view" : [file tail $::env(PART_NETLIST)]}]"
    exit 1
  }
}
set memories [get_cells -hierarchical -filter "is_memory == 1" *]
puts "flat: $session linked [llength [get_cells -hierarchical *]] instances, [llength $memories] of them SRAMs"

# Read the parasitics of the top and of each partition copy
read_spef $::env(TOP_SPEF)
if {!$view} {
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}

# Refuse a driver with loads but without parasitics
# Drivers of unconnected outputs (carry outputs of adders left open) have no wire and stay out of the count.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  finding "the parasitic annotation report could not be read"
  exit 1
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet -of_objects [get_ports $name]] : [get_nets -quiet -of_objects $driver]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
puts "flat: $session parasitics read, $unannotated drivers without them, [llength $bare] of these with loads"
if {[llength $bare]} {
  finding "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

# Read the mode behind the built tree
# The port budgets count from the mean clock arrival, so the parasitics are read before the constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Summarize slack
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e29} {
    finding "no constrained $check path"
    continue
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "slack: %s %s WNS %.1f ps TNS %.1f ps, %d endpoints failing" $session $check $wns $tns $failing]
  if {$wns < 0} {
    finding [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $wns $tns $failing]
  }
}

# proc spread: latest and earliest of {pin arrival} entries, with their pins
proc spread {entries} {
  set sorted [lsort -real -index 1 $entries]
  list [lindex $sorted end 1] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted 0 0]
}

# Measure each clock at its flop and SRAM clock pins
# The arrival is the late one of the rising edge, derate included, at every pin, so that the spread between
# pins is the tree's own. It counts from the clock's own edge, since the stagger clocks of shift rise late in
# their period. Clock gates are no sinks of the tree.
set limits [dict create insertion $::env(INSERTION_LIMIT) skew $::env(SKEW_LIMIT) \
  part_insertion $::env(PART_INSERTION_LIMIT) part_skew $::env(PART_SKEW_LIMIT)]
set clock_names [lmap clock [all_clocks] { get_name $clock }]
if {$limited_clock ni $clock_names} {
  puts "clock: $session $limited_clock is stopped in this mode, so the limits are not applied"
}
if {$view} {
  puts "clock: $session the clock limits are checked in the flat reading"
  set clock_names {}
}
foreach clock_name $clock_names {
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  set sinks {}
  set sram_count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      finding "$clock_name has no arrival at [get_full_name $pin]"
      continue
    }
    lappend sinks [list [get_full_name $pin] [expr {$arrival - $edge}]]
    incr sram_count [get_property $cell is_memory]
  }
  if {![llength $sinks]} {
    finding "$clock_name reaches no flop or SRAM clock pin"
    continue
  }
  set checked [expr {$clock_name eq $limited_clock}]
  lassign [spread $sinks] latest earliest latest_pin earliest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock: %s %s insertion %.1f ps%s at %s" $session $clock_name $latest \
    [expr {$checked ? " (limit [dict get $limits insertion])" : ""}] $latest_pin]
  puts [format "clock: %s %s skew %.1f ps%s over %d flop and %d SRAM clock pins, earliest %.1f ps at %s" \
    $session $clock_name $skew [expr {$checked ? " (limit [dict get $limits skew])" : ""}] \
    [expr {[llength $sinks] - $sram_count}] $sram_count $earliest $earliest_pin]
  if {$checked && $sram_count != [llength $memories]} {
    finding "$clock_name reaches $sram_count of [llength $memories] SRAM clock pins"
  }
  if {$checked && $latest > [dict get $limits insertion]} {
    finding [format "%s insertion %.1f ps at %s" $clock_name $latest $latest_pin]
  }
  if {$checked && $skew > [dict get $limits skew]} {
    finding [format "%s skew %.1f ps across the hierarchy, %s to %s" $clock_name $skew $earliest_pin $latest_pin]
  }

  # Measure each partition from the inputs that its clock pin drives
  foreach instance $partitions {
    set inside {}
    foreach entry $sinks {
      if {[string match "$instance/*" [lindex $entry 0]]} {
        lappend inside $entry
      }
    }
    if {![llength $inside]} {
      continue
    }
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $instance/$::env(PART_CLOCK_PIN)] -filter "direction == input"] {
      lappend roots [list [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $edge}]]
    }
    if {![llength $roots]} {
      finding "$instance/$::env(PART_CLOCK_PIN) drives no cell"
      continue
    }
    set root [lindex [spread $roots] 1]
    lassign [spread $inside] latest earliest latest_pin earliest_pin
    set insertion [expr {$latest - $root}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s %s %s clock root at %.1f ps, insertion %.1f ps%s, skew %.1f ps%s over %d pins" \
      $session $clock_name $instance $root $insertion \
      [expr {$checked ? " (limit [dict get $limits part_insertion])" : ""}] $skew \
      [expr {$checked ? " (limit [dict get $limits part_skew])" : ""}] [llength $inside]]
    if {$checked && $insertion > [dict get $limits part_insertion]} {
      finding [format "%s insertion %.1f ps inside %s at %s" $clock_name $insertion $instance $latest_pin]
    }
    if {$checked && $skew > [dict get $limits part_skew]} {
      finding [format "%s skew %.1f ps inside %s, %s to %s" $clock_name $skew $instance $earliest_pin $latest_pin]
    }
  }
}

# proc worst_setup: worst setup slack over pins and ports, with the point that has it
proc worst_setup {objects} {
  set result {none {}}
  foreach object $objects {
    set slack [get_property $object slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {[lindex $result 0] eq "none" || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name $object]]
    }
  }
  return $result
}

# proc margin_line: one line of the setup margin report
proc margin_line {what result} {
  global session
  lassign $result slack point
  if {$slack eq "none"} {
    finding "no setup path ends $what"
    return
  }
  puts [format "margin: %s setup %.1f ps %s, at %s" $session $slack $what $point]
}

# Give the setup margin apart from the lockups
# A lockup latch is open while its clock is low. An idle scan input then borrows through it, so the worst
# setup slack of func and capture reads 0 ps. The margin of every other path is given here, with the time
# borrowed at the lockups and the slack of the paths that carry it on into the partitions.
set lockup_data [get_pins -quiet u_scan_lockup*/D]
set lockup_outputs [get_pins -quiet u_scan_lockup*/Q]
set flop_pins [all_registers -edge_triggered -data_pins]
set sram_pins [get_pins -quiet -of_objects $memories -filter "direction == input && is_register_clock == 0"]
margin_line "at flop and SRAM inputs" [worst_setup [concat $flop_pins $sram_pins]]
set part_points {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] eq $::env(PART_CLOCK_PIN)} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {$view} {
        lappend part_points $pin
      } else {
        lappend part_points {*}[get_pins -quiet -of_objects [get_nets $instance/[get_property $pin name]] \
          -filter "direction == input && is_hierarchical == 0"]
      }
    } else {
      set net [get_nets -of_objects $pin]
      lappend part_points {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
      lappend part_points {*}[get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    }
  }
}
if {[llength $partitions]} {
  margin_line "at the partition pins" [worst_setup $part_points]
}
if {[llength $lockup_data]} {
  margin_line "at the lockup inputs" [worst_setup $lockup_data]
  set borrowed {0 {}}
  foreach pin $lockup_data {
    with_output_to_variable text {
      report_checks -path_delay max -to $pin -digits 3
    }
    if {[regexp {time borrowed from endpoint\s+(-?[0-9.]+)} $text -> time] && $time > [lindex $borrowed 0]} {
      set borrowed [list $time [get_full_name $pin]]
    }
  }
  puts [format "margin: %s largest time borrowed at a lockup %.1f ps, at %s" $session {*}$borrowed]
  lassign [worst_setup $lockup_outputs] slack point
  with_output_to_variable text {
    report_checks -path_delay max -through [get_pins $point] -format end -digits 1
  }
  if {![regexp -line {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $text -> endpoint]} {
    finding "the endpoint of the paths on from $point could not be read"
    set endpoint unknown
  }
  puts [format "margin: %s setup %.1f ps on the paths on from the lockups, worst through %s to %s" \
    $session $slack $point $endpoint]
}

# List the worst paths
puts "== setup endpoints"
report_checks -path_delay max -group_path_count 20 -format end -digits 1
puts "== worst setup path"
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
puts "== hold endpoints"
report_checks -path_delay min -group_path_count 20 -format end -digits 1
puts "== worst hold path"
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# Give the verdict
if {$findings} {
  puts "flat: $session FAIL, [expr {$findings == 1 ? "one finding" : "$findings findings"}]"
  exit 1
}
puts "flat: $session PASS"
