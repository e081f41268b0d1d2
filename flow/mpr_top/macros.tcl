# Partitions and staging SRAMs

# The partitions stand in two columns on either side of the spine with every pin edge facing it. The north
# pair stands at R0 (u_part0, west) and MY (u_part1, east). The south pair is mirrored about the x axis, MX
# (u_part2) and R180 (u_part3), so that the south end of every partition, where its fill pins are, faces the
# channels at the die's centre line. The two staging SRAMs stack in the spine about the centre line, split by
# a gap as wide as the channels so that the channels run on through the spine. Their M4 pins face the logic
# strips on either side of the stack.
set strip 12.0
set sram_clearance 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the blocks
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_part[0-9]$} [$inst getName]]} {
    lappend partitions [$inst getName]
  } else {
    lappend srams [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3} || [llength $srams] != 2} {
  error "macros: expected u_part0 to u_part3 and 2 staging SRAMs, found $partitions and $srams"
}
set master [[$block findInst u_part0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Find the step of the partitions' pin tracks
# place_macro moves a partition up onto a multiple of both the M4 and the M6 pitch, so that its pins stay on
# tracks. Each row is put on that step inside the core, where the snap cannot push it past the core's edge.
set tech [[ord::get_db] getTech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set divisor $m4_pitch
set remainder $m6_pitch
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set track_step [expr {double($m4_pitch * $m6_pitch / $divisor) / $dbu}]

# Read the spine and channel off the core
set spine_x0 [expr {$core_x0 + $partition_width}]
set spine_x1 [expr {$core_x1 - $partition_width}]
set south_y [expr {ceil($core_y0 / $track_step - 1e-9) * $track_step}]
set north_y [expr {floor(($core_y1 - $partition_height) / $track_step + 1e-9) * $track_step}]
set channel_y0 [expr {$south_y + $partition_height}]
set channel_y1 $north_y

# Place the partitions
set east_x $spine_x1
foreach {name x y orientation} [list \
    u_part0 $core_x0 $north_y R0 \
    u_part1 $east_x $north_y MY \
    u_part2 $core_x0 $south_y MX \
    u_part3 $east_x $south_y R180] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name was placed past the core's edge"
  }
}

# Place the staging SRAMs
# Each column beside the stack carries one SRAM's pins and the pins of its two partitions, and with the
# stack 12 um from the west edge the west column's guides reached 129% of its tracks while the east one
# used 60%. The west column also holds the fill register stage, where both SRAMs' read data and the fill
# bus to all four partitions meet. With the stack in the middle, the west column's guides crossed the
# centre line on 878 vertical tracks of M3, M5 and M7 against about 795, and the east column's on 552 to
# 678. The stack therefore stands east of the middle by 1.728 um, which gives the west column about 88
# tracks more and is the smallest multiple of 0.432 um, the step that keeps the SRAMs on their M3, M5 and
# site grid, to cover the shortfall.
set west_bias 1.728
set sram_x [expr {max($spine_x0 + $strip, ($spine_x0 + $spine_x1 - $sram_width) / 2 + $west_bias)}]
set sram_x [expr {min($sram_x, $spine_x1 - $sram_clearance - $sram_width)}]
if {$sram_x - $spine_x0 < $sram_clearance} {
  error "macros: no room for the staging SRAMs in a spine of [expr {$spine_x1 - $spine_x0}] um"
}
# The south SRAM faces the west strip and the north one, mirrored, the east strip, so that each column
# of the spine carries the data pins of one SRAM besides the pins of its two partitions. With both facing
# west, 1,552 nets had to enter the west column beside the south SRAM and the global route overflowed.
foreach name $srams y [list [expr {$channel_y0 - $sram_height}] $channel_y1] orientation {R0 MY} {
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep logic back from the SRAM pin edges
# Placement packed the strip beside the south SRAM's pin edge to 84-91% in the 2 um next to it, and a
# route with more wiring in the spine ended with 53 shorts and pin-access violations on M6 over that edge.
# A band in front of each pin edge is kept free of cells, which leaves the router room to reach the pins.
# The band starts clear of the rows' end caps, which stand in the halo.
set keepout_width 3.0
set keepout_gap [expr {$::env(MACRO_ROWS_HALO_X) + 0.3}]
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - round($keepout_gap * $dbu)}]
    set x0 [expr {$x1 - round($keepout_width * $dbu)}]
  } else {
    set x0 [expr {[$box xMax] + round($keepout_gap * $dbu)}]
    set x1 [expr {$x0 + round($keepout_width * $dbu)}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
  puts [format "macros: keep-out %.3f to %.3f beside %s" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $name]
}

# Report the placement
foreach name [concat $partitions $srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts [format "macros: strip %.2f um, %.2f um behind the stack, channels %.2f um" \
  [expr {$sram_x - $spine_x0}] [expr {$spine_x1 - $sram_x - $sram_width}] [expr {$channel_y1 - $channel_y0}]]

# Keep the channels clear and gather the FIFO read side
source [file join [file dirname [info script]] channels.tcl]
