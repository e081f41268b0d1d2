# Partition pins

# Every pin is on the east edge, which faces the spine at the top. Consecutive pins alternate between M4 and
# M6, 0.192 um apart, which is 8 M4 tracks and 6 M6 tracks between pins of one layer.
set step 0.192
set group_gap [expr {4 * $step}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_x [expr {double([$die xMax]) / $dbu}]
set middle_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
  }}} $names
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^(?:$pattern)(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  bit_order $names
}

proc bits_between {bus first last} {
  set names {}
  set direction [expr {$last >= $first ? 1 : -1}]
  for {set index $first} {$index != $last + $direction} {incr index $direction} {
    lappend names "$bus\[$index\]"
  }
  return $names
}

proc snap_to_track {layer_name y} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {round(($y * $dbu - $origin) / double($pitch))}]
  expr {double($origin + $index * $pitch) / $dbu}
}

# Group the pins
# The fill group starts at the south end, which faces the channels at the top in every copy, because the
# south partitions stand mirrored about the x axis. The other groups follow northward, with clk kept at
# the middle where the partition's tree and the top's trunks expect it. The parity-protected derivative's
# evt_parity ends the event group, so the base engine's pins keep their places.
set below_clk [list \
  [bits_between fill_data 0 255] \
  [concat fill_announce fill_target fill_valid [ports_matching fill_beat] fill_error [ports_matching fill_brick]] \
  [list rst_n] \
  [concat res_valid res_ready [ports_matching res_pixel] res_eog res_eof evt_frame_done evt_error \
    [ports_matching evt_parity]]]
set above_clk [list \
  [concat cfg_start cfg_valid [ports_matching cfg_addr] [ports_matching cfg_data]] \
  [concat miss_valid miss_ready [ports_matching miss_brick]] \
  [concat scan_en [ports_matching scan_in] [ports_matching scan_out]]]

# Place clk at the middle
set clk_y [snap_to_track M6 $middle_y]
set placed [list clk]
place_pin -pin_name clk -layer M6 -location [list $edge_x $clk_y] -force_to_die_boundary

# Place the groups northward from the south end and from clk
set south_margin 2.0
set south_y [expr {double([$die yMin]) / $dbu + $south_margin}]
foreach {groups y limit} [list $below_clk $south_y [expr {$clk_y - $step}] \
    $above_clk [expr {$clk_y + 2 * $step}] [expr {double([$die yMax]) / $dbu - $south_margin}]] {
  set count 0
  foreach group $groups {
    foreach name $group {
      set layer [expr {$count % 2 ? "M6" : "M4"}]
      set pin_y [snap_to_track $layer $y]
      if {$pin_y > $limit} {
        error "pins: $name at y = [format %.3f $pin_y] runs past [format %.3f $limit]"
      }
      place_pin -pin_name $name -layer $layer -location [list $edge_x $pin_y] -force_to_die_boundary
      lappend placed $name
      set y [expr {$y + $step}]
      incr count
    }
    set y [expr {$y + $group_gap}]
  }
  puts [format "pins: %d groups up to y = %.3f" [llength $groups] [expr {$y - $group_gap - $step}]]
}

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}
puts "pins: [llength $placed] on the east edge, clk at y = [format %.3f $clk_y]"
