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

# Show where the port budgets of the partition clocks count from
# The SDC counts each scan port from the register nearest its clock's mean arrival. In this timer that
# mean is taken over edge-triggered registers only. With the partition model in place, scan_clk_pK
# reaches nothing but the lockup latches in shift and its ports count from the clock edge at the port.
# Over the partition netlist the same clock reaches every flop of the partition, and the ports count
# from about 300 ps later.
foreach clock_name [lsort [lmap clock [get_clocks -quiet {clk scan_clk_p*}] { get_full_name $clock }]] {
  set reference [at_mean_arrival $clock_name]
  set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : "none, the port edge"}]
  puts [format "budget: %s %s counted from %s, mean arrival %.1f ps" $session $clock_name $pin \
    [mean_clock_arrival $clock_name]]
}

# Count each partition's scan ports from the same register in both readings
# The reading with the model picks the register: in shift the lockups' clock pin, from which the sign-off
# counts these ports, since it takes latches into the mean, and in the other modes the register that the
# SDC picked among the top's flops. The flat reading takes the same pins from its file.
if {!$flat} {
  set references [open $::env(REFERENCE_FILE) w]
  foreach instance $partitions {
    set part [string range $instance end end]
    set lockup [get_pins "u_scan_lockup${part}.g_bit\\\[0\\\].u_latch/CLK"]
    set clock [lindex [get_property $lockup clocks] 0]
    set reference [at_mean_arrival [get_full_name $clock]]
    set pin [expr {$mode ne "shift" && [llength $reference] > 2 ? [lindex $reference 3] : $lockup}]
    puts $references "$instance [get_full_name $clock] [get_full_name $pin]"
  }
  close $references
}
if {![file readable $::env(REFERENCE_FILE)]} {
  puts "pins: $session FAIL, the reference file $::env(REFERENCE_FILE) is missing"
  exit 1
}
set references [open $::env(REFERENCE_FILE)]
foreach line [split [string trim [read $references]] "\n"] {
  lassign $line instance clock_name pin_name
  set part [string range $instance end end]
  set clock [get_clocks -quiet $clock_name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$clock eq "" || $pin eq ""} {
    puts "pins: $session FAIL, reference line '$line' names no clock or pin here"
    exit 1
  }
  set inputs [get_ports "scan_in_p${part}\\\[*\\\]"]
  set outputs [get_ports "scan_out_p${part}\\\[*\\\]"]
  set budget [expr {0.2 * [get_property $clock period]}]
  set_input_delay -clock $clock -reference_pin $pin -max $budget $inputs
  set_input_delay -clock $clock -reference_pin $pin -min 0 $inputs
  set_output_delay -clock $clock -reference_pin $pin -max $budget $outputs
  set_output_delay -clock $clock -reference_pin $pin -min 0 $outputs
  puts [format "budget: %s scan ports of %s counted from %s, %.1f ps outside" $session $instance $pin_name $budget]
}
close $references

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
