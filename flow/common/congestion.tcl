# Global route congestion

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the router's overflow
# Each congestion table of the global route ends with a Total row that gives the demand in tracks and,
# last, the overflow over all layers. The last table is that of the route handed to detailed routing.
set log [open $::env(LOG_FILE)]
set overflow ""
set in_table 0
while {[gets $log line] >= 0} {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^Total\s+\d+\s+(\d+)\s.*/\s*(\d+)\s*$} $line -> routed_demand overflow]} {
    set in_table 0
  } elseif {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)$} $line -> \
      final_edges final_tracks final_state]} {
  }
}
close $log
if {$overflow eq ""} {
  puts "congestion: FAIL, no congestion table in $::env(LOG_FILE)"
  exit 1
}
puts "congestion: global route overflow $overflow tracks of a demand of $routed_demand"
if {[info exists final_state]} {
  puts "congestion: after the repairs' reroutes, $final_edges gcell edges exceed the adjusted capacity by $final_tracks tracks, $final_state"
}

# Tile the die and count each layer's tracks per tile
# A tile's capacity on a layer is its tracks times its length, less the part that a macro blocks on
# that layer. Demand is the length of the route guides that run along the layer.
set tile [expr {10 * $dbu}]
set columns [expr {max(1, [$die dx] / $tile)}]
set rows [expr {max(1, [$die dy] / $tile)}]
set layers $::env(ROUTE_LAYERS)
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set blocked {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $blocked} {
        lappend blocked [$layer getName]
      }
    }
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked]
  }
}

proc overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

# proc span: the first and last coordinate of a tile; the last tile runs on to the die's edge
proc span {index count tile edge} {
  list [expr {$index * $tile}] [expr {$index == $count - 1 ? $edge : ($index + 1) * $tile}]
}

foreach name $layers {
  set layer [$tech findLayer $name]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set pitch($name) [$layer getPitch]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lassign [span $column $columns $tile [$die xMax]] x0 x1
      lassign [span $row $rows $tile [$die yMax]] y0 y1
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      foreach macro $macros {
        lassign $macro bx0 by0 bx1 by1 blocked
        if {$name in $blocked} {
          set area [expr {$area - double([overlap $x0 $x1 $bx0 $bx1]) * [overlap $y0 $y1 $by0 $by1]}]
        }
      }
      set capacity($name,$column,$row) [expr {$area / $pitch($name)}]
      set demand($name,$column,$row) 0.0
    }
  }
}

# Add up the guides
set guides [open $::env(GUIDE_FILE)]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 name
  if {$name ni $layers} {
    continue
  }
  set along [expr {$horizontal($name) ? $x1 - $x0 : $y1 - $y0}]
  set across [expr {$horizontal($name) ? $y1 - $y0 : $x1 - $x0}]
  if {$along <= $across} {
    continue
  }
  set first_column [expr {min($x0 / $tile, $columns - 1)}]
  set last_column [expr {min(($x1 - 1) / $tile, $columns - 1)}]
  set first_row [expr {min($y0 / $tile, $rows - 1)}]
  set last_row [expr {min(($y1 - 1) / $tile, $rows - 1)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set length [expr {$horizontal($name) ? [overlap $x0 $x1 {*}[span $column $columns $tile [$die xMax]]] \
        : [overlap $y0 $y1 {*}[span $row $rows $tile [$die yMax]]]}]
      set demand($name,$column,$row) [expr {$demand($name,$column,$row) + $length}]
    }
  }
}
close $guides

# Print the map
# Each entry is the fullest layer of a 10 um tile in percent, north at the top.
puts "congestion: guide usage of the fullest layer per 10 um tile, north up"
set worst 0.0
set worst_place ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%5.0f |" [expr {double($row * $tile) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set fullest 0.0
    foreach name $layers {
      if {$capacity($name,$column,$row) > 0} {
        set usage [expr {100.0 * $demand($name,$column,$row) / $capacity($name,$column,$row)}]
        if {$usage > $fullest} {
          set fullest $usage
          set fullest_layer $name
        }
      }
    }
    if {$fullest > $worst} {
      set worst $fullest
      set worst_place [format "%s at %d %d um" $fullest_layer [expr {$column * $tile / $dbu}] [expr {$row * $tile / $dbu}]]
    }
    append line [format " %3.0f" $fullest]
  }
  puts $line
}
foreach name $layers {
  set total_demand 0.0
  set total_capacity 0.0
  foreach key [array names capacity $name,*] {
    set total_demand [expr {$total_demand + $demand($key)}]
    set total_capacity [expr {$total_capacity + $capacity($key)}]
  }
  puts [format "congestion: %s guide usage %.1f%%" $name [expr {100.0 * $total_demand / max(1.0, $total_capacity)}]]
}
puts [format "congestion: fullest tile %.0f%% (%s)" $worst $worst_place]

# Judge the overflow
# A few gcell edges over the adjusted capacity are left to the detailed router, whose violations are
# counted after it. More than one track in 10,000 of the demand stops the run here, unless the reroutes
# after the repairs left every such edge with free tracks of the layer's full capacity.
set physical_room [expr {[info exists final_state] && $final_state eq "all have free tracks."}]
if {$overflow > $routed_demand / 10000 && !$physical_room} {
  puts "congestion: FAIL, $overflow tracks overflow, over one in 10,000 of the demand"
  exit 1
}
puts "congestion: PASS"
