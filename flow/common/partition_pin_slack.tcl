# Slack at the partition pins

set mode $::env(MODE)
set corner $::env(CORNER_NAME)
set flat [info exists ::env(PART_NETLIST)]
set view [expr {$flat ? "flat" : "abstract"}]
set session "$mode $corner $view"
set partitions $::env(PART_INSTANCES)

# Refuse a missing input
set inputs [concat $::env(LIB_FILES) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC_FILE)]]
if {$flat} {
  lappend inputs $::env(PART_NETLIST) $::env(PART_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "pins: $session FAIL, input $file is missing"
    exit 1
  }
}

# Link the top, over the partition netlist or its model
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$flat} {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_MODULE)
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell is_hierarchical] != $flat} {
    puts "pins: $session FAIL, $instance is not linked as the $view view"
    exit 1
  }
}

# Read the parasitics and the mode behind the built tree
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# proc worst: worst slack of a side over leaf pins and ports, or none
proc worst {objects side} {
  set result none
  foreach object $objects {
    set slack [get_property $object slack_$side]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$result eq "none" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

# proc leaf_loads: leaf input pins and output ports on a net
proc leaf_loads {net} {
  set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Measure every partition pin but the clock
# An input is measured where its paths end: at the model's pin, or at the flops and buffers inside that
# its net feeds. An output is measured at the top's loads of its net in both views, since inside the
# partition its register may also feed paths that never leave.
set output [open $::env(OUTPUT_FILE) w]
puts $output "# instance pin direction setup_ps hold_ps"
set counts [dict create pins 0 setup 0 hold 0 open 0]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    if {$name eq $::env(PART_CLOCK_PIN)} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set points [expr {$flat ? [leaf_loads [get_nets $instance/$name]] : [list $pin]}]
    } else {
      set points [leaf_loads [get_nets -of_objects $pin]]
    }
    if {![llength $points]} {
      dict incr counts open
    }
    set setup [worst $points max]
    set hold [worst $points min]
    puts $output "$instance $name $direction $setup $hold"
    dict incr counts pins
    dict incr counts setup [expr {$setup ne "none"}]
    dict incr counts hold [expr {$hold ne "none"}]
  }
}
close $output
puts "pins: $session [dict get $counts pins] pins, [dict get $counts setup] with setup paths,\
  [dict get $counts hold] with hold paths, [dict get $counts open] without a leaf pin to measure"

# Report the scan lockups
set lockups [get_pins -quiet u_scan_lockup*/D]
if {[llength $lockups]} {
  puts "lockup: $session [llength $lockups] latch inputs, setup [worst $lockups max] ps, hold [worst $lockups min] ps"
}
puts "pins: $session written to $::env(OUTPUT_FILE)"
