# Clock leaf check

# Read the database
foreach file [concat $::env(LIB_FILES) [list $::env(DB_FILE)]] {
  if {![file exists $file]} {
    puts "clock-leaves: FAIL $file is missing"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
source [file join [file dirname [info script]] clock_leaf_rails.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Find the segments and the leaves
set srams [memories]
set protected [protected_clock_buffers]
set pitch [strap_pitch [feeding_straps $block VDD]]
set segments [rail_segments $block]
set row_ends [llength [lsearch -all -index 0 $segments row_end]]
set leaves [clock_leaves $block $protected]
puts [format "clock-leaves: %s from %s, %d SRAMs, %d SRAM clock buffers, %d row ends beside SRAMs, %d clock leaf\
  buffers, strap pitch %.2f um" $level $::env(DB_FILE) [llength $srams] [llength $protected] $row_ends \
  [llength $leaves] [expr {double($pitch) / $dbu}]]
if {![llength $srams] || ![llength $protected] || !$row_ends || ![llength $leaves]} {
  puts "clock-leaves: FAIL $level has no SRAM, no SRAM clock buffer, no row end beside an SRAM or no clock leaf buffer"
  exit 1
}

# proc location: lower left corner of an instance in um
proc location {inst} {
  format "(%.3f, %.3f)" {*}[lmap value [$inst getLocation] { expr {double($value) / $::dbu} }]
}

# Name each leaf in a segment
set offenders 0
foreach leaf $leaves {
  set segment [segment_of [$leaf getBBox] $segments]
  if {![llength $segment]} {
    continue
  }
  lassign $segment kind name xlo ylo xhi yhi
  if {$kind eq "buffer"} {
    set buffer [$block findInst $name]
    puts "clock-leaves: FAIL $level [$leaf getName] at [location $leaf] um shares a rail with $name\
      at [location $buffer] um"
  } else {
    puts [format "clock-leaves: FAIL %s %s at %s um stands on the row end beside %s, from %.3f to %.3f um" \
      $level [$leaf getName] [location $leaf] $name [expr {double($xlo) / $dbu}] [expr {double($xhi) / $dbu}]]
  }
  incr offenders
}

if {$offenders} {
  puts "clock-leaves: FAIL $level, $offenders of [llength $leaves] clock leaf buffers on protected rails"
  exit 1
}
puts "clock-leaves: PASS $level, none of [llength $leaves] clock leaf buffers on the rails of\
  [llength $protected] SRAM clock buffers or on $row_ends row ends beside [llength $srams] SRAMs"
