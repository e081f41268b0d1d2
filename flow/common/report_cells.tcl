# Cell counts of a database

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add {name count area} {
  upvar #0 ::cell_counts counts ::cell_areas areas
  dict incr counts $name $count
  if {![dict exists $areas $name]} {
    dict set areas $name 0.0
  }
  dict set areas $name [expr {[dict get $areas $name] + $area}]
}
set ::cell_counts {}
set ::cell_areas {}

# Sort the instances into kinds and thresholds
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    add macro 1 $area
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    add [expr {[string match TIE* $name] ? "spare_tie" : "spare"}] 1 $area
    continue
  }
  switch -glob -- $name {
    TAPCELL* { set kind tap }
    FILLER* - DECAP* { set kind fill }
    SDF* - DFF* { set kind flop }
    ICG* { set kind clock_gate }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  add $kind 1 $area
  if {$kind ni {tap fill} && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}

# Print the table
set total 0
set total_area 0.0
foreach kind {flop clock_gate logic buffer inverter tie spare spare_tie tap fill macro} {
  if {[dict exists $::cell_counts $kind]} {
    set count [dict get $::cell_counts $kind]
    set area [dict get $::cell_areas $kind]
    puts [format "cells: %-10s %7d %10.1f um2" $kind $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "cells: %-10s %7d %10.1f um2" total $total $total_area]

# Report the total without the spare cells and their ties
set in_use $total
set in_use_area $total_area
foreach kind {spare spare_tie} {
  if {[dict exists $::cell_counts $kind]} {
    incr in_use -[dict get $::cell_counts $kind]
    set in_use_area [expr {$in_use_area - [dict get $::cell_areas $kind]}]
  }
}
puts [format "cells: %-10s %7d %10.1f um2" in_use $in_use $in_use_area]

# Report the threshold mix and the utilization
set logic_total [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
dict for {vt count} $vt_counts {
  puts [format "vt: %-2s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max(1, $logic_total)}]]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$total_area - ([dict exists $::cell_areas fill] ? [dict get $::cell_areas fill] : 0)}]
puts [format "utilization: %.1f%% of a %.2f x %.2f um core (cells, taps and macros)" \
  [expr {100.0 * $used / $core_area}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
