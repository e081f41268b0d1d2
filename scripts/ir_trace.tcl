# Drop by group of load

# Read the layout at the typical corner
# The Liberty files come first so that the layer resistances below are read in their units.
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) [list $::env(DEF_FILE)]] {
  if {![file readable $file]} {
    puts "ir-trace: FAIL, input $file is missing"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC_TCL)

set folder $::env(OUTPUT_DIR)
set supply $::env(SUPPLY)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn each feed point into a source the width of its strap
# A level without feed points is fed at its own pins.
set fed_at_pins [expr {![file exists $folder/VDD.points]}]
foreach net [expr {$fed_at_pins ? {} : {VDD VSS}}] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL"} {
        lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set points [open $folder/$net.points]
  set sources [open $folder/$net.src w]
  set fed 0
  while {[gets $points line] >= 0} {
    lassign $line layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach strap $straps {
      lassign $strap name x0 y0 x1 y1
      if {$name eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]
        break
      }
    }
    if {$width == 0} {
      puts "ir-trace: FAIL, feed point $layer ($x, $y) lies on no wire of $net"
      exit 1
    }
    puts $sources [format "%.4f, %.4f, %.4f, %s" $x $y $width [expr {$net eq "VDD" ? $supply : 0}]]
    incr fed
  }
  close $points
  close $sources
  puts "ir-trace: $fed feed points on $net"
}

# Analyze both rails under each group of load alone
# The network is linear in its currents, so the drops of the groups add up to that of the whole load.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set sources [expr {$fed_at_pins ? {} : [list -vsrc $folder/NET.src]}]
if {$fed_at_pins} {
  puts "ir-trace: both rails fed at their pins"
}
set file [open $folder/groups.txt]
set groups [string trim [read $file]]
close $file
foreach group $groups {
  set powers [dict create]
  set file [open $folder/power_$group.tsv]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
  }
  close $file
  set loaded 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set watts 0.0
    if {[dict exists $powers $name]} {
      set watts [dict get $powers $name]
      incr loaded
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  if {$loaded != [dict size $powers]} {
    puts "ir-trace: FAIL, $group names [dict size $powers] instances, of which the layout holds $loaded"
    exit 1
  }
  puts "ir-trace: $group loads $loaded instances"
  foreach net {VDD VSS} {
    analyze_power_grid -net $net {*}[string map [list NET $net] $sources] -voltage_file $folder/$net.$group.voltage.csv
  }
}
puts "ir-trace: done"
