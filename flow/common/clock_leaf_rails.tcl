# Clock leaves off the protected rails

# proc protected_clock_buffers: name pattern of the level's bank or SRAM clock buffers, and the window in um
# The M1 and M2 rails take their current through vias to the M5 straps, one pair of straps every 2.16 um
# in the partition and every 5.4 um at the top (pdn.tcl of each level). A cell that draws through one of a
# buffer's strap vias adds to its drop on the rail, and every such cell stands within two strap pitches of
# the buffer, so the window is that wide.
proc protected_clock_buffers {block} {
  switch -- [$block getName] {
    mpr_part - mprp_part {
      return [list bank_clock_buffer_* 4.32]
    }
    mpr_top - mprp_top {
      return [list sram_clock_buffer_* 10.8]
    }
  }
  error "clock leaves: no protected clock buffers are known for [$block getName]"
}

# proc rail_segments: {name xlo ylo xhi yhi} of each protected buffer's rail segment
# A segment covers the buffer's own row and the rows directly above and below, which share its two rails,
# and reaches the window's width to each side of the buffer. For a buffer that stands within that width
# of its row's end, the segment is the rail from the row end to the window's width past the buffer.
proc rail_segments {block pattern window} {
  set window [expr {round($window * [$block getDbUnitsPerMicron])}]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set segments {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend segments [list [$inst getName] [expr {[$box xMin] - $window}] [expr {[$box yMin] - $height}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $height}]]
  }
  return $segments
}

# proc clock_leaves: buffers and inverters, other than the protected ones, that drive a register or clock
# gate clock pin
proc clock_leaves {block pattern} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match $pattern [$inst getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    foreach sink [$output getITerms] {
      if {[[$sink getMTerm] getSigType] eq "CLOCK" && ![[[$sink getInst] getMaster] isBlock]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# proc segment_of: the first segment that a box overlaps, or an empty list
proc segment_of {box segments} {
  foreach segment $segments {
    lassign $segment name xlo ylo xhi yhi
    if {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo} {
      return $segment
    }
  }
  return {}
}

# proc free_point: {x y orientation} of the nearest site where the cell fits clear of other cells and segments
# The search covers 10 rows up and down and 30 um to each side.
proc free_point {block inst segments} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach_x [expr {round(30.0 * $dbu) + $width}]
  set reach_y [expr {10 * $height}]

  # Collect the blocked spans nearby
  set blocked {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x - $reach_x && [$other_box xMin] < $x + $reach_x \
        && [$other_box yMax] > $y - $reach_y && [$other_box yMin] < $y + $reach_y + $height} {
      lappend blocked [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }
  foreach segment $segments {
    lappend blocked [lrange $segment 1 4]
  }

  # Search each row for the nearest free site
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $reach_y} {
      continue
    }
    set spans {}
    foreach span $blocked {
      lassign $span xlo ylo xhi yhi
      if {$ylo < $row_y + $height && $yhi > $row_y} {
        lappend spans [list $xlo $xhi]
      }
    }
    set site [[$row getSite] getWidth]
    set start [$row_box xMin]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span xlo xhi
      set end [expr {min($xlo, [$row_box xMax])}]
      if {$end - $start >= $width} {
        set candidate [expr {min(max($x, $start), $end - $width)}]
        set candidate [expr {[$row_box xMin] + ($candidate - [$row_box xMin] + $site - 1) / $site * $site}]
        if {$candidate + $width > $end} {
          set candidate [expr {$candidate - $site}]
        }
        set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
        if {$candidate >= $start && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $candidate $row_y [$row getOrient]]
        }
      }
      set start [expr {max($start, $xhi)}]
    }
  }
  if {![llength $best]} {
    error "clock leaves: no free site near [$inst getName]"
  }
  lrange $best 1 3
}

# proc keep_leaves_off_rails: move each clock leaf buffer that stands in a protected segment to the nearest
# free site outside every segment
# The hooks place the protected buffers over other cells, and legalization can move them by a row, so the
# placement is legalized before the segments are taken.
proc keep_leaves_off_rails {} {
  detailed_placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [protected_clock_buffers $block] pattern window
  set segments [rail_segments $block $pattern $window]
  if {![llength $segments]} {
    error "clock leaves: no placed $pattern"
  }
  set leaves [clock_leaves $block $pattern]
  set moved 0
  foreach leaf $leaves {
    set segment [segment_of [$leaf getBBox] $segments]
    if {![llength $segment]} {
      continue
    }
    set from [$leaf getLocation]
    lassign [free_point $block $leaf $segments] x y orientation
    $leaf setOrient $orientation
    $leaf setLocation $x $y
    puts [format "cts: %s off the rail of %s, moved from %.3f %.3f to %.3f %.3f um" [$leaf getName] \
      [lindex $segment 0] {*}[lmap value [concat $from $x $y] { expr {double($value) / $dbu} }]]
    incr moved
  }
  puts "cts: $moved of [llength $leaves] clock leaf buffers moved off the rails of [llength $segments] $pattern"
}
