# Top outline

# Apply the layout tool's settings
source $::env(LAYOUT_TOOL_SETTINGS_FILE)

set utilization 0.52
set margin 1.08
set pin_step 0.096
set channel_limit 12.0
set sram_clearance 2.0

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
set halo_y $::env(MACRO_ROWS_HALO_Y)

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Sort the instances
# The partitions are the u_part instances, every other block is an SRAM: the two staging SRAMs, and in the
# parity-protected derivative a smaller parity SRAM beside each. Each flop is counted at the area of its scan
# twin, since the swap follows the floorplan.
set partitions {}
set srams {}
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    if {[regexp {^u_part[0-9]$} [$inst getName]]} {
      lappend partitions $inst
    } else {
      lappend srams $inst
      set sram_area [expr {$sram_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
  }
}
set srams [lsort -decreasing -real -index 0 [lmap sram $srams { list [master_area [$sram getMaster] $dbu] $sram }]]
set parity_srams [lmap entry [lrange $srams 2 end] { lindex $entry 1 }]
set srams [lmap entry [lrange $srams 0 1] { lindex $entry 1 }]
if {[llength $partitions] != 4 || [llength $srams] != 2 || [llength $parity_srams] ni {0 2}} {
  error "floorplan: expected 4 partitions, 2 staging SRAMs and 0 or 2 parity SRAMs, found [llength $partitions],\
    [llength $srams] and [llength $parity_srams]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set parity_width 0.0
if {[llength $parity_srams]} {
  set parity_width [expr {double([[[lindex $parity_srams 0] getMaster] getWidth]) / $dbu}]
}

# Find the step of the partitions' pin tracks
# Each partition row lands on a multiple of both the M4 and the M6 pitch, so the core gets one such step
# for each row on top of the partitions and the channel.
set tech [$db getTech]
set m4_pitch [[$tech findLayer M4] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]
set divisor $m4_pitch
set remainder $m6_pitch
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set track_step [expr {double($m4_pitch * $m6_pitch / $divisor) / $dbu}]

# Size the channels to their buses
# Each bus enters its channel as pins that alternate between M4 and M6, one every pin step, so the channel
# holds the pins plus a row keep-out on both partition edges. The derivative's error outputs leave by the
# west channel beside the command stream.
set west_bus 0
set east_bus 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_cmd_* $name] || [string match err_* $name]} {
    incr west_bus
  } elseif {[string match m_out_* $name] || $name in {pix_clk pix_rst_n}} {
    incr east_bus
  }
}
set channel [snap_up [expr {max($west_bus, $east_bus) * $pin_step + 2 * $halo_y}] $row_height]
if {$channel > $channel_limit} {
  error "floorplan: a channel of $channel um exceeds $channel_limit um"
}

# Size the spine to the region
# The region is the core less the partitions. Taps are estimated from the rows: two end caps on each row
# segment and a tap in every 25 um, where the rows beside the SRAM stack and beside each parity SRAM have one
# more segment and the channel rows run across the whole core.
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set core_height [snap_up [expr {2 * $partition_height + $channel + 2 * $track_step}] $row_height]
set gap [expr {$core_height - 2 * $partition_height}]
set rows [expr {int($core_height / $row_height)}]
set stack_rows [expr {int(2 * $sram_height / $row_height)}]
set parity_rows 0
foreach sram $parity_srams {
  incr parity_rows [expr {int(double([[$sram getMaster] getHeight]) / $dbu / $row_height)}]
}
set channel_rows [expr {int($gap / $row_height)}]
set tap_total 0.0
set spine 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set region [expr {($cell_area + $scan_area + $tap_total + $sram_area) / $utilization}]
  set spine [expr {($region - 2 * $partition_width * $gap) / $core_height}]
  set taps [expr {2 * $rows + 2 * $stack_rows + 2 * $parity_rows + ($rows - $stack_rows - $channel_rows) * floor($spine / 25.0) \
    + $channel_rows * floor((2 * $partition_width + $spine) / 25.0)}]
  set tap_total [expr {$taps * $tap_area}]
}
set spine [snap_up $spine $site_width]

# Size the spine
# The SoC's floorplan keeps the base top's die in every speed grade. Its spine of TOP_SPINE_SITES (1,213
# sites, 65.502 um) was sized at 52% for the 1.06 GHz grade's netlist, and with the partitions and the
# channel it gives a 248.886 x 281.88 um die. There the spine derived above is only reported. A level
# without it, such as the parity-protected derivative, takes the derived spine.
puts [format "floorplan: %.2f um spine at %.0f%% for this netlist" $spine [expr {100 * $utilization}]]
if {[info exists ::env(TOP_SPINE_SITES)] && $::env(TOP_SPINE_SITES) ne ""} {
  set spine [expr {$::env(TOP_SPINE_SITES) * $site_width}]
}
# Each parity SRAM stands across a 12 um strip from its staging SRAM's pins, so the spine must hold both
# SRAMs, the strip and a clearance to each partition.
set macro_spine [expr {$sram_width + 2 * $sram_clearance}]
if {[llength $parity_srams]} {
  set macro_spine [expr {$macro_spine + $parity_width + 12.0}]
}
if {$spine < $macro_spine} {
  error "floorplan: a spine of $spine um cannot hold the SRAMs, which need $macro_spine um"
}
if {2 * $sram_height + $channel > $core_height} {
  error "floorplan: the SRAM stack is taller than the core"
}

# Snap the core to sites and rows
set core_width [expr {2 * $partition_width + $spine}]
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Report the derivation
set region [expr {$core_width * $core_height - 4 * $partition_width * $partition_height}]
set used [expr {$cell_area + $scan_area + $sram_area + $tap_total}]
puts [format "floorplan: cells %.1f um2, scan swap %+.1f, staging and parity SRAMs %.1f (%d), taps %.1f (%d)" \
  $cell_area $scan_area $sram_area [expr {[llength $srams] + [llength $parity_srams]}] $tap_total [expr {int($taps)}]]
puts [format "floorplan: channel %.2f um for %d west and %d east bus pins, spine %.2f um" \
  $channel $west_bus $east_bus $spine]
puts [format "floorplan: die %.3f x %.3f um, region %.1f um2 at %.1f%%" \
  $die_width $die_height $region [expr {100.0 * $used / $region}]]

# Hand the outline to the flow
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
