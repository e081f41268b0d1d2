# Bank pins on the M4 tracks

# A bank whose M4 pins lie between M4 tracks has no access point, and the global route stops at the
# pin access step (DRT-0073). A bank placed on the row grid can be 12 nm off, so each such bank moves
# down onto the tracks, by less than one M4 pitch, and the power grid is laid again over the banks.
set block [ord::get_db_block]
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count pitch

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
  if {$offset == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $offset}]
  $inst setPlacementStatus FIRM
  puts "banks: [$inst getName] moved down [$offset] database units onto the M4 tracks"
  incr moved
}

# Lay the grid again
if {$moved} {
  pdngen -ripup
  source [file join [file dirname [info script]] pdn.tcl]
  pdngen
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
puts "banks: $moved banks moved onto the M4 tracks"
