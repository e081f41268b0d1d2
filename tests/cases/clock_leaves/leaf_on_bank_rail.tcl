# Clock leaf on a bank clock buffer's rail

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$block findInst bank_clock_buffer_0]
set box [$buffer getBBox]

# Find the tree builder's leaf nearest to the buffer
set best {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set distance [expr {abs([[$inst getBBox] xMin] - [$box xMin]) + abs([[$inst getBBox] yMin] - [$box yMin])}]
  if {![llength $best] || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
set leaf [lindex $best 1]

# Put it on the row above, over the buffer
$leaf setPlacementStatus PLACED
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [$box yMax]} {
    $leaf setOrient [$row getOrient]
  }
}
$leaf setLocation [$box xMin] [$box yMax]
puts [format "case: %s moved onto the rail of %s at %.3f %.3f um" [$leaf getName] [$buffer getName] \
  [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

write_db $::env(CASE_DB_FILE)
