# Bank moved onto its neighbour

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Find the two lowest banks of the first row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
lassign [lrange [lsort -integer -index 0 [lsort -integer -index 1 $banks]] 0 1] first second
set moved [lindex $first 2]

# Shift the first bank until half of it lies on the second
set shift [expr {[lindex $second 1] - [lindex $first 1] - [[$moved getMaster] getWidth] / 2}]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved [expr {double($shift) / [$block getDbUnitsPerMicron]}] um east"

write_db $::env(CASE_DB_FILE)
