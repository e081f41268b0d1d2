# Clock leaf on a row end beside an SRAM

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first SRAM and the row that ends beside its west side at its middle
set sram [sta::sta_to_db_inst [lindex [get_cells -filter "is_memory == 1" *] 0]]
set box [$sram getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2}]
set end {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= $middle && [$row_box yMax] > $middle && [$row_box xMax] <= [$box xMin] \
      && (![llength $end] || [$row_box xMax] > [lindex $end 0])} {
    set end [list [$row_box xMax] [$row_box yMin] [$row getOrient]]
  }
}
lassign $end end_x end_y orientation

# Find the tree builder's leaf nearest to that row end
set best {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set distance [expr {abs([[$inst getBBox] xMax] - $end_x) + abs([[$inst getBBox] yMin] - $end_y)}]
  if {![llength $best] || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
set leaf [lindex $best 1]

# Put it at the row end
$leaf setPlacementStatus PLACED
set x [expr {$end_x - [[$leaf getMaster] getWidth]}]
$leaf setOrient $orientation
$leaf setLocation $x $end_y
puts [format "case: %s moved onto the row end beside %s at %.3f %.3f um" [$leaf getName] [$sram getName] \
  [expr {double($x) / $dbu}] [expr {double($end_y) / $dbu}]]

write_db $::env(CASE_DB_FILE)
