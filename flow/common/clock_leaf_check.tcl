# Clock leaf check

# Read the database
if {![file exists $::env(DB_FILE)]} {
  puts "clock-leaves: FAIL $::env(DB_FILE) is missing"
  exit 1
}
read_db $::env(DB_FILE)
source [file join [file dirname [info script]] clock_leaf_rails.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Find the segments and the leaves
lassign [protected_clock_buffers $block] pattern window
set segments [rail_segments $block $pattern $window]
set leaves [clock_leaves $block $pattern]
puts "clock-leaves: $level from $::env(DB_FILE), [llength $segments] $pattern, [llength $leaves] clock leaf buffers,\
  window $window um"
if {![llength $segments] || ![llength $leaves]} {
  puts "clock-leaves: FAIL $level has no placed $pattern or no clock leaf buffer"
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
  set buffer [$block findInst [lindex $segment 0]]
  puts "clock-leaves: FAIL $level [$leaf getName] at [location $leaf] um shares a rail with [$buffer getName]\
    at [location $buffer] um"
  incr offenders
}

if {$offenders} {
  puts "clock-leaves: FAIL $level, $offenders of [llength $leaves] clock leaf buffers on protected rails"
  exit 1
}
puts "clock-leaves: PASS $level, none of [llength $leaves] clock leaf buffers on the rails of\
  [llength $segments] $pattern"
