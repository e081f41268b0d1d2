# Partition outline

# Apply the layout tool's settings
source $::env(LAYOUT_TOOL_SETTINGS_FILE)

set utilization 0.54
set aspect 1.5
set margin 1.08

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sum the cells and macros
# Each flop is counted at the area of its scan twin, since the swap follows the floorplan.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
  }
}

# Estimate the taps
# tapcell at a 25 um distance gave close to three taps a row (two endcaps and one tap) on this outline.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set taps_per_row 3
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {int(sqrt($aspect * $core_area) / $row_height)}]
  set taps [expr {$rows * $taps_per_row}]
  set tap_total [expr {$taps * $tap_area}]
  set core_area [expr {($cell_area + $scan_area + $macro_area + $tap_total) / $utilization}]
}

# Size the core
# The SoC's floorplan keeps the base partition's footprint in every speed grade: a core of PART_CORE_SITES by
# PART_CORE_ROWS (1,638 sites by 492 rows, 88.452 x 132.84 um), sized at 54% for the 1.06 GHz grade's
# netlist. There the size derived above is only reported. A level without them, such as the parity-protected
# derivative, takes the derived core, rounded up to whole sites and rows.
set width [expr {sqrt($core_area / $aspect)}]
puts [format "floorplan: %.2f x %.2f um core at %.0f%% for this netlist" $width [expr {$aspect * $width}] \
  [expr {100 * $utilization}]]
if {[info exists ::env(PART_CORE_SITES)] && $::env(PART_CORE_SITES) ne ""} {
  set core_width [expr {$::env(PART_CORE_SITES) * $site_width}]
  set core_height [expr {$::env(PART_CORE_ROWS) * $row_height}]
} else {
  set core_width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
  set core_height [expr {ceil($aspect * $width / $row_height - 1e-9) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Report the derivation
set used [expr {$cell_area + $scan_area + $macro_area + $tap_total}]
puts [format "floorplan: cells %.1f um2, scan swap %+.1f, SRAMs %.1f, taps %.1f (%d) over %.2f x %.2f um core: %.1f%%" \
  $cell_area $scan_area $macro_area $tap_total [expr {int($taps)}] $core_width $core_height \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

# Hand the outline to the flow
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
