# Partitions and staging SRAMs

# The partitions stand in two columns on either side of the spine with every pin edge facing it. The north
# pair stands at R0 (u_part0, west) and MY (u_part1, east). The south pair is mirrored about the x axis, MX
# (u_part2) and R180 (u_part3), so that the south end of every partition, where its fill pins are, faces the
# channels at the die's centre line. The two staging SRAMs stack in the spine about the centre line, split by
# a gap as wide as the channels so that the channels run on through the spine. Their M4 pins face the logic
# strips on either side of the stack. In the parity-protected derivative each staging SRAM has a parity SRAM,
# which stands across the strip from it.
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

# Tell the parity SRAMs from the staging SRAMs, which are the widest
set widest 0
foreach name $srams {
  set widest [expr {max($widest, [[[$block findInst $name] getMaster] getWidth])}]
}
set staging_srams {}
set parity_srams {}
foreach name $srams {
  if {[[[$block findInst $name] getMaster] getWidth] == $widest} {
    lappend staging_srams $name
  } else {
    lappend parity_srams $name
  }
}
set srams [lsort -dictionary $staging_srams]
set parity_srams [lsort -dictionary $parity_srams]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3} || [llength $srams] != 2 || [llength $parity_srams] ni {0 2}} {
  error "macros: expected u_part0 to u_part3, 2 staging SRAMs and 0 or 2 parity SRAMs, found $partitions,\
    $srams and $parity_srams"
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
# With parity SRAMs, each staging SRAM stands instead a strip's width from its parity SRAM, which keeps
# the clearance to the partition on its pin side. The south SRAM then moves east of the middle and the north
# one west of it, and each column keeps one SRAM's pins and one parity SRAM.
set west_bias 1.728
set sram_x [expr {max($spine_x0 + $strip, ($spine_x0 + $spine_x1 - $sram_width) / 2 + $west_bias)}]
set sram_x [expr {min($sram_x, $spine_x1 - $sram_clearance - $sram_width)}]
if {$sram_x - $spine_x0 < $sram_clearance} {
  error "macros: no room for the staging SRAMs in a spine of [expr {$spine_x1 - $spine_x0}] um"
}
set sram_xs [list $sram_x $sram_x]
if {[llength $parity_srams]} {
  set parity_master [[$block findInst [lindex $parity_srams 0]] getMaster]
  set parity_width [expr {double([$parity_master getWidth]) / $dbu}]
  set parity_height [expr {double([$parity_master getHeight]) / $dbu}]
  set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
  set south_x [expr {ceil(($spine_x0 + $sram_clearance + $parity_width + $strip) / $site_width) * $site_width}]
  set north_x [expr {floor(($spine_x1 - $sram_clearance - $parity_width - $strip - $sram_width) / $site_width) \
    * $site_width}]
  set sram_xs [list $south_x $north_x]
}
# The south SRAM faces the west strip and the north one, mirrored, the east strip, so that each column
# of the spine carries the data pins of one SRAM besides the pins of its two partitions. With both facing
# west, 1,552 nets had to enter the west column beside the south SRAM and the global route overflowed.
foreach name $srams x $sram_xs y [list [expr {$channel_y0 - $sram_height}] $channel_y1] orientation {R0 MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the parity SRAMs
# Each parity SRAM is read and written at its staging SRAM's address in the same cycle, and the staging
# check compares the two read words in the strip, in the staging output register's cycle. It therefore
# stands across the strip from its staging SRAM, pins facing the strip, with the middle of its read data
# pins level with the middle of the staging SRAM's, so that both words reach the checker over the strip's
# width. A parity SRAM shadows the staging SRAM whose name shares the longest start with its own.
proc pin_middle {master pattern} {
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}
}

proc shared_start {first second} {
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
foreach parity $parity_srams {
  set staging [lindex [lsort -integer -decreasing -index 1 [lmap name $srams { list $name [shared_start $parity $name] }]] 0 0]
  set staging_inst [$block findInst $staging]
  set parity_master [[$block findInst $parity] getMaster]
  set offset [expr {([pin_middle [$staging_inst getMaster] rd_out*] - [pin_middle $parity_master rd_out*]) / $dbu}]
  set y [expr {double([[$staging_inst getBBox] yMin]) / $dbu + $offset}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  if {[$staging_inst getOrient] eq "R0"} {
    set location [list [expr {$spine_x0 + $sram_clearance}] $y]
    set orientation MY
  } else {
    set location [list [expr {$spine_x1 - $sram_clearance - $parity_width}] $y]
    set orientation R0
  }
  place_macro -macro_name $parity -location $location -orientation $orientation
  [$block findInst $parity] setPlacementStatus FIRM
  puts "macros: $parity shadows $staging across the strip"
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
foreach name [concat $partitions $srams $parity_srams] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros: %s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
if {[llength $parity_srams] == 0} {
  puts [format "macros: strip %.2f um, %.2f um behind the stack, channels %.2f um" \
    [expr {$sram_x - $spine_x0}] [expr {$spine_x1 - $sram_x - $sram_width}] [expr {$channel_y1 - $channel_y0}]]
} else {
  puts [format "macros: strips of %.2f um between each SRAM pair, %.2f um behind each staging SRAM, channels %.2f um" \
    $strip [expr {$spine_x1 - [lindex $sram_xs 0] - $sram_width}] [expr {$channel_y1 - $channel_y0}]]
}

# Keep the channels clear and gather the FIFO read side
source [file join [file dirname [info script]] channels.tcl]
