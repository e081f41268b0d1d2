# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents
# Each cluster fills two neighbouring rows, and each row has its own tie cell.
set cluster_rows {
  {SDFHx1 NAND2x1 NOR2x1 INVx2 BUFx4}
  {SDFHx1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1}
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set row_masters {}
set cluster_size 0
foreach names $cluster_rows {
  set masters {}
  foreach name $names {
    set master [$db findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spare: no master ${name}_ASAP7_75t_R"
    }
    lappend masters $master
  }
  lappend row_masters $masters
  incr cluster_size [llength $masters]
}
set cluster_count [expr {int(ceil(double($::env(SPARE_CELLS)) / $cluster_size))}]

# Collect the rows
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Collect what the clusters must avoid
# Fixed cells, macros and placement blockages are kept two sites clear, so that no one-site gap is left
# beside a cluster.
set margin [expr {2 * $site_width}]
set keepouts {}
set regions {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend regions [lindex $keepouts end]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend regions [lindex $keepouts end]
}
set taken {}
foreach y $row_ys {
  dict set taken $y {}
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  foreach y $row_ys {
    if {$y < $y1 && $y + $row_height > $y0} {
      dict lappend taken $y [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    }
  }
}

# Nearest free x in a row for a given width, or nothing
proc free_spot {rows taken site_width y width center} {
  set best {}
  set best_distance {}
  set blocked [lsort -integer -index 0 [dict get $taken $y]]
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 orient
    set start $row_x0
    foreach interval [concat $blocked [list [list $row_x1 $row_x1]]] {
      lassign $interval stop next
      set stop [expr {min($stop, $row_x1)}]
      if {$stop - $start >= $width} {
        set x [expr {min(max($center - $width / 2, $start), $stop - $width)}]
        set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site_width)) * $site_width}]
        if {$x + $width <= $stop} {
          set distance [expr {abs($x + $width / 2 - $center)}]
          if {$best eq {} || $distance < $best_distance} {
            set best [list $x $orient]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $next)}]
    }
  }
  return $best
}

# Check whether a point lies in a free stretch of row, clear of macros and blockages
proc placeable {regions rows clearance x y} {
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $clearance && $x <= $x1 + $clearance && $y >= $y0 - $clearance && $y <= $y1 + $clearance} {
      return 0
    }
  }
  foreach row_segments [dict values $rows] {
    foreach segment $row_segments {
      lassign $segment x0 x1
      if {$x >= $x0 && $x <= $x1} {
        return 1
      }
    }
  }
  return 0
}

# Lay a grid of cluster points over the core
# The grid gets finer until enough of its points lie 5 um clear of the macros and blockages, and the
# spare points are then dropped evenly. The clearance keeps clusters out of the channels between the
# partitions at the top, which are left to the buses.
set clearance [expr {5 * $dbu}]
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]
set trial $cluster_count
while 1 {
  set columns [expr {max(1, round(sqrt(double($trial) * $core_width / $core_height)))}]
  set grid_rows [expr {int(ceil(double($trial) / $columns))}]
  set points {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + int(($i + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + int(($j + 0.5) * $core_height / $grid_rows)}]
      if {[placeable $regions $rows $clearance $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $cluster_count} {
    break
  }
  incr trial [expr {max(1, $cluster_count - [llength $points])}]
}
set chosen {}
for {set k 0} {$k < $cluster_count} {incr k} {
  lappend chosen [lindex $points [expr {int($k * double([llength $points]) / $cluster_count)}]]
}
puts "spare: $cluster_count clusters of $cluster_size cells on a $columns x $grid_rows grid"

# Place and tie the clusters
# The cells are fixed and kept from repair, and their outputs stay open until an ECO takes them.
set reach [expr {20 * $dbu}]
set placed 0
set cluster 0
foreach point $chosen {
  lassign $point center_x center_y
  set widths {}
  foreach masters $row_masters {
    set width [$tie_master getWidth]
    foreach master $masters {
      incr width [$master getWidth]
    }
    lappend widths $width
  }

  # Find two neighbouring rows with room near the point
  set by_distance [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y - $center_y)}]}]]
  set spots {}
  foreach entry $by_distance {
    set y [lindex $entry 0]
    set index [lsearch -sorted -integer $row_ys $y]
    set spots {}
    foreach width $widths offset {0 1} {
      set row_y [lindex $row_ys [expr {$index + $offset}]]
      if {$row_y eq ""} {
        break
      }
      set spot [free_spot $rows $taken $site_width $row_y $width $center_x]
      if {$spot eq {} || abs([lindex $spot 0] + $width / 2 - $center_x) > $reach} {
        break
      }
      lappend spots [list [lindex $spot 0] $row_y [lindex $spot 1] $width]
    }
    if {[llength $spots] == [llength $widths]} {
      break
    }
    if {abs($y - $center_y) > $reach} {
      break
    }
  }
  if {[llength $spots] != [llength $widths]} {
    puts "spare: no room near [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] um, cluster left out"
    continue
  }

  # Place each row's cells side by side, the tie cell first
  foreach masters $row_masters spot $spots suffix {a b} {
    lassign $spot x y orient width
    dict lappend taken $y [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    set net [odb::dbNet_create $block spare_${cluster}_tie_$suffix]
    $net setSigType SIGNAL
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$suffix]
    [$tie findITerm L] connect $net
    set cells [list $tie]
    foreach master $masters {
      set kind [string tolower [regsub {x\d+$} [regsub {_ASAP7_75t_R$} [$master getName] ""] ""]]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $inst
      incr placed
    }
    $net setDoNotTouch 1
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      incr x [[$inst getMaster] getWidth]
    }
  }
  incr cluster
}

# Connect the supplies of the new cells
global_connect
puts "spare: $placed spare cells and [expr {2 * $cluster}] tie cells in $cluster clusters"
