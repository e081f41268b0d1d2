# Scan enable insertion

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set corner $::env(CORNER_NAME)
set level [[ord::get_db_block] getName]

# Time the tree from its ports
# The scan enable is static, so the mode constraints hold it constant. A virtual clock at the ports takes
# their place, and every arrival counts from the port edge.
create_clock -name scan_enable_reference -period 10000
set ports [get_ports -quiet {scan_en test_mode}]
set_input_delay 0 -clock scan_enable_reference $ports
set_input_transition 20 $ports

# Collect the tree and its loads
set tree_nets [get_nets -quiet scan_enable_*]
if {![llength $tree_nets]} {
  puts "scan-enable: FAIL $level has no scan enable tree"
  exit 1
}
set enable_pins [get_pins -quiet -hierarchical */SE]
set part_pins [get_pins -quiet u_part*/scan_en]

# proc arrival_range: earliest and latest arrival over pins in ps
proc arrival_range {pins} {
  set late [lmap pin $pins { expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])} }]
  set early [lmap pin $pins { expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])} }]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

lassign [arrival_range $enable_pins] early late
puts [format "scan-enable: %s %s insertion %.1f to %.1f ps at %d SE pins" $level $corner $early $late [llength $enable_pins]]
if {[llength $part_pins]} {
  lassign [arrival_range $part_pins] early late
  puts [format "scan-enable: %s %s insertion %.1f to %.1f ps at the partition pins" $level $corner $early $late]
}

# Report the worst slew and load on the tree
set worst_slew 0.0
set slew_pin ""
set worst_load 0.0
set load_pin ""
foreach net $tree_nets {
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set slew_pin [get_full_name $pin]
    }
  }
  set load [expr {[$net capacitance [sta::cmd_corner] max] * 1e15}]
  if {$load > $worst_load} {
    set worst_load $load
    set load_pin [get_full_name $net]
  }
}
set buffers [llength [get_cells -quiet scan_enable_*]]
puts [format "scan-enable: %s %s %d buffers, worst slew %.1f ps at %s, worst load %.1f fF on %s" \
  $level $corner $buffers $worst_slew $slew_pin $worst_load $load_pin]

# Count the tree's pins that break a slew, load or fanout limit
with_output_to_variable checks {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
set violations [llength [regexp -all -inline -line {^scan_enable_\S+.*VIOLATED} $checks]]
puts "scan-enable: $level $corner $violations limit violations on the tree"
if {$violations} {
  puts $checks
}
