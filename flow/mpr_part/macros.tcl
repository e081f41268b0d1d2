# Brick cache banks

# The banks stand in two rows of four on the west side, so the fill registers and the crossbar fit between
# them and the pin edge. Each row holds two pairs, MY on the west and R0 on the east, so the M4 pins of a
# pair face each other across one channel. Signals leave the channel on M5 and cross the banks on M6.
set channel 5.0
set pair_gap 1.08
set row_gap 2.16
set halo_x [expr {$channel / 2}]
set halo_y [expr {$row_gap / 2}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "macros: expected 8 banks, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Centre the two rows on the core's middle, on the row grid
set stack_height [expr {2 * $bank_height + $row_gap}]
set row_y0 [expr {$core_y0 + round(((($core_y1 - $core_y0) - $stack_height) / 2) / $row_height) * $row_height}]
set row_y1 [expr {$row_y0 + $bank_height + ceil($row_gap / $row_height) * $row_height}]

# Column offsets from the core's west edge, on the site grid
set columns {}
set x 0.0
foreach {orientation after} [list MY $channel R0 $pair_gap MY $channel R0 0] {
  lappend columns [list [expr {ceil($x / $site_width) * $site_width}] $orientation]
  set x [expr {ceil($x / $site_width) * $site_width + $bank_width + $after}]
}

# Place the banks and their halos
set index 0
foreach row_y [list $row_y0 $row_y1] {
  foreach column $columns {
    lassign $column offset orientation
    set name [lindex $banks $index]
    set location [list [expr {$core_x0 + $offset}] $row_y]
    place_macro -macro_name $name -location $location -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x0 [expr {max($core_x0, [lindex $location 0] - $halo_x)}]
    set y0 [expr {max($core_y0, $row_y - $halo_y)}]
    set x1 [expr {min($core_x1, [lindex $location 0] + $bank_width + $halo_x)}]
    set y1 [expr {min($core_y1, $row_y + $bank_height + $halo_y)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst $name
    puts [format "macros: %s %s at %.3f %.3f" $name $orientation {*}$location]
    incr index
  }
}
