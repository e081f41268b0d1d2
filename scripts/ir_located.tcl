# Top supply network for located partition current

# Read the final top at the typical corner
# The Liberty files come first so that the layer resistances below are read in their units.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC_TCL)

set out $::env(OUTPUT_DIR)
set supply $::env(SUPPLY)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the partitions' places
set layout [open $out/layout.tsv w]
puts $layout "dbu\t$dbu"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set box [$inst getBBox]
  set edges {}
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend edges [format %.4f [expr {double($edge) / $dbu}]]
  }
  puts $layout [join [list partition [$inst getName] [$inst getOrient] {*}$edges] \t]
  incr count
}
close $layout
puts "ir-located: $count instances of $::env(PARTITION)"
if {$count == 0} {
  error "ir-located: the layout holds no $::env(PARTITION)"
}

# Turn each feed point into a source the width of its strap
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL"} {
        lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set points [open $out/$net.points]
  set sources [open $out/$net.src w]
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
      error "ir-located: feed point $layer ($x, $y) lies on no wire of $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0}]
    puts $sources [format "%.4f, %.4f, %.4f, %s" $x $y $width $volts]
    incr fed
  }
  close $points
  close $sources
  puts "ir-located: $fed feed points on $net"
}

# Analyze and write each rail's network in each mode
# Every instance gets a power, zero where the run gave none, so that nothing falls back to the timer's
# estimate. The partitions draw their whole power here, and the solve moves it to their pins.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach mode $::env(MODES) {
  set powers [dict create]
  set file [open $out/power_$mode.tsv]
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
    error "ir-located: $mode names [dict size $powers] instances, of which the layout holds $loaded"
  }
  puts "ir-located: $mode powers set on $loaded instances"

  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.src -voltage_file $out/$net.$mode.voltage.csv
    write_pg_spice -net $net -vsrc $out/$net.src $out/$net.$mode.sp
  }
}
