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

# Order the pins outward from the middle
# The fill bus sits on both sides of clk, so every copy has it at the same place, then the control
# groups follow: configuration and misses towards the north, results and test towards the south.
set north [list \
  [bits_between fill_data 128 255] \
  [concat fill_announce fill_target fill_valid [ports_matching fill_beat] fill_error [ports_matching fill_brick]] \
  [concat cfg_start cfg_valid [ports_matching cfg_addr] [ports_matching cfg_data]] \
  [concat miss_valid miss_ready [ports_matching miss_brick]]]
set south [list \
  [bits_between fill_data 127 0] \
  [list rst_n] \
  [concat res_valid res_ready [ports_matching res_pixel] res_eog res_eof evt_frame_done evt_error] \
  [concat scan_en [ports_matching scan_in] [ports_matching scan_out]]]

# Place clk at the middle
set placed [list clk]
place_pin -pin_name clk -layer M6 -location [list $edge_x [snap_to_track M6 $middle_y]] -force_to_die_boundary

# Place both sides
foreach {side sign} [list $north 1 $south -1] {
  set offset [expr {2 * $step}]
  set count 0
  foreach group $side {
    foreach name $group {
      set layer [expr {$count % 2 ? "M6" : "M4"}]
      set y [snap_to_track $layer [expr {$middle_y + $sign * $offset}]]
      place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
      lappend placed $name
      set offset [expr {$offset + $step}]
      incr count
    }
    set offset [expr {$offset + $group_gap}]
  }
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
puts "pins: [llength $placed] on the east edge, clk at y = [format %.3f [snap_to_track M6 $middle_y]]"
