# Channels and the output FIFO's read side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the channels
# Each channel lies between a north and a south partition of one column, from the core's edge to the
# spine. The gap between the staging SRAMs continues them through the spine and stays open for logic.
set boxes {}
foreach {north south} {u_part0 u_part2 u_part1 u_part3} {
  set north_box [[$block findInst $north] getBBox]
  set south_box [[$block findInst $south] getBBox]
  set x0 [expr {max([$core xMin], min([$north_box xMin], [$south_box xMin]))}]
  set x1 [expr {min([$core xMax], max([$north_box xMax], [$south_box xMax]))}]
  lappend boxes [list $x0 [$south_box yMax] $x1 [$north_box yMin]]
}
lassign $boxes west_channel east_channel

# Keep the channels for their buses
# The command stream crosses the west channel and the output stream the east one. Placement filled both
# with spine logic (3,528 cells in release 1.0.1) and the output FIFO's read data turned into the east
# channel among them, which put a third of the global route's overflow at its mouth. The channel rows are
# cut back to the spine, as far from the partitions as the spine's own rows, so that no tap or end cap
# stands in the channels, and a blockage covers each channel.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keep_x0 [expr {[lindex $west_channel 2] + $halo}]
set keep_x1 [expr {[lindex $east_channel 0] - $halo}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $west_channel 1] || [$box yMax] > [lindex $west_channel 3]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set x0 [expr {[$box xMin] + int(ceil(double($keep_x0 - [$box xMin]) / $width)) * $width}]
  set count [expr {($keep_x1 - $x0) / $width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $count $width
  incr cut
}
if {$cut == 0} {
  error "channels: no row found in the channels"
}
foreach box $boxes side {west east} {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  puts [format "channels: %s channel %.3f %.3f to %.3f %.3f kept free of cells" $side \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
puts "channels: $cut channel rows cut back to the spine"

# Find the FIFO's read side
# The read side is every register of the output FIFO but its entries: the read data, the offer, the read
# pointer and the synchronizers.
set members {}
set member_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_output_merge.u_fifo.*} $name] && ![string match {u_output_merge.u_fifo.entries*} $name]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $members] == 0} {
  error "channels: no register of the output FIFO's read side found"
}

# Size a fence at the east channel's mouth
# The fence fills the spine's east column beside the staging SRAMs and is centred on the channel, with
# room for the registers at half density. Placement keeps every other cell out of it, so it is no larger.
# The registers' scan twins are larger than the flops that the netlist holds here, hence the factor 2.
set fence_density 0.5
set scan_growth 2.0
lassign $east_channel east_x0 east_y0 east_x1 east_y1
set sram_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
  }
}
set fence_x0 [expr {$sram_east + round(($::env(MACRO_ROWS_HALO_X) + 3.3) * $dbu)}]
set fence_x1 $east_x0
set fence_height [expr {$scan_growth * $member_area / $fence_density / ($fence_x1 - $fence_x0)}]
set fence_height [expr {max($fence_height, $east_y1 - $east_y0)}]
set centre_y [expr {($east_y0 + $east_y1) / 2}]
set fence_y0 [expr {round($centre_y - $fence_height / 2)}]
set fence_y1 [expr {round($centre_y + $fence_height / 2)}]

# Move the fence south of a parity SRAM
# In the derivative the north staging SRAM's parity SRAM stands in the east column just above the channel.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] > $fence_x0 && [$box xMin] < $fence_x1 \
      && [$box yMax] > $fence_y0 && [$box yMin] < $fence_y1 && [$box yMin] > $centre_y} {
    set fence_y0 [expr {$fence_y0 - ($fence_y1 - [$box yMin]) - $halo}]
    set fence_y1 [expr {[$box yMin] - $halo}]
  }
}

# Place the FIFO's read side at the mouth
# Its output stream then leaves straight into the east channel, and only the FIFO's read word runs up the
# spine from the entries beside the merge at its south end.
set region [odb::dbRegion_create $block fifo_read_side]
odb::dbBox_create $region $fence_x0 $fence_y0 $fence_x1 $fence_y1
set group [odb::dbGroup_create $region fifo_read_side]
foreach inst $members {
  $group addInst $inst
}
puts [format "channels: %d registers of the FIFO's read side in %.3f %.3f to %.3f %.3f" [llength $members] \
  [expr {double($fence_x0) / $dbu}] [expr {double($fence_y0) / $dbu}] \
  [expr {double($fence_x1) / $dbu}] [expr {double($fence_y1) / $dbu}]]

# Find the south SRAM's write queue
# The AXI read data and the write buffer enter at the north edge, but the south SRAM's pins face the west
# strip, so its queue registers were placed in the north of that strip. Their 256 write data wires then ran
# down the strip past the west channel's mouth, where the fill bus already crosses to the partitions, and
# left 212 tracks of global route overflow there. Above the SRAM stack the registers feed wires that run
# down over the SRAMs on M5 and M7 instead.
set queue_members {}
set queue_area 0
foreach inst [$block getInsts] {
  if {[regexp {^u_staging\.g_queue\\?\[0\\?\]\.head_data_q} [$inst getName]]} {
    lappend queue_members $inst
    set master [$inst getMaster]
    set queue_area [expr {$queue_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $queue_members] == 0} {
  error "channels: no register of the south SRAM's write queue found"
}

# Place the queue above the SRAM stack
set stack_x0 [$core xMax]
set stack_x1 [$core xMin]
set stack_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [$inst getBBox]
    set stack_x0 [expr {min($stack_x0, [$box xMin])}]
    set stack_x1 [expr {max($stack_x1, [$box xMax])}]
    set stack_y1 [expr {max($stack_y1, [$box yMax])}]
  }
}
set queue_y0 [expr {$stack_y1 + round(2.0 * $dbu)}]
set queue_y1 [expr {$queue_y0 + round($scan_growth * $queue_area / $fence_density / ($stack_x1 - $stack_x0))}]
set region [odb::dbRegion_create $block south_write_queue]
odb::dbBox_create $region $stack_x0 $queue_y0 $stack_x1 $queue_y1
set group [odb::dbGroup_create $region south_write_queue]
foreach inst $queue_members {
  $group addInst $inst
}
puts [format "channels: %d registers of the south SRAM's write queue in %.3f %.3f to %.3f %.3f" \
  [llength $queue_members] [expr {double($stack_x0) / $dbu}] [expr {double($queue_y0) / $dbu}] \
  [expr {double($stack_x1) / $dbu}] [expr {double($queue_y1) / $dbu}]]
