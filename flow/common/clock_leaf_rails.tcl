# Clock leaves off the protected rails

# proc memories: placed instances whose Liberty cell is a memory
proc memories {} {
  set found {}
  foreach cell [get_cells -quiet -filter "is_memory == 1" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isPlaced]} {
      lappend found $inst
    }
  }
  return $found
}

# proc driver_of: output terminal of the cell that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# proc sinks_of: input terminals of cells on a net
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# proc protected_clock_buffers: the buffers that clock the SRAMs alone, with the single-load stages that feed them
# The tree hooks hang each SRAM clock pin on a buffer of its own beside the pin, in series stages where its
# clock must come later.
proc protected_clock_buffers {} {
  set buffers {}
  set srams [memories]
  foreach sram $srams {
    foreach pin [$sram getITerms] {
      if {[[$pin getMTerm] getSigType] ne "CLOCK" || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      set own 1
      foreach sink [sinks_of $net] {
        if {[[$sink getMTerm] getSigType] ne "CLOCK" || [lsearch -exact $srams [$sink getInst]] < 0} {
          set own 0
        }
      }
      while {$own} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        lappend buffers $buffer
        set net [[$buffer findITerm A] getNet]
        set own [expr {[llength [sinks_of $net]] == 1}]
      }
    }
  }
  lsort -unique $buffers
}

# proc feeding_straps: {x ylo yhi} of each strap of a supply on the lowest layer of vertical stripes above
# the followpin rails, which the rails take their current from
proc feeding_straps {block supply} {
  set straps {}
  set lowest ""
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set level [[$wire getTechLayer] getRoutingLevel]
      if {$level < 3 || [$wire getDY] < 4 * [$wire getDX]} {
        continue
      }
      if {$lowest eq "" || $level < $lowest} {
        set lowest $level
        set straps {}
      }
      if {$level == $lowest} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "clock leaves: no $supply straps above the rails"
  }
  return $straps
}

# proc strap_pitch: the commonest step between neighbouring straps
# Macro grids can add straps of their own over the SRAMs, so the commonest step is that of the core grid.
proc strap_pitch {straps} {
  set steps {}
  set previous ""
  foreach x [lsort -integer -unique [lmap strap $straps { lindex $strap 0 }]] {
    if {$previous ne ""} {
      dict incr steps [expr {$x - $previous}]
    }
    set previous $x
  }
  lindex [lsort -integer -decreasing -index 1 [lmap {step count} $steps { list $step $count }]] 0 0
}

# proc rail_segments: {kind name xlo ylo xhi yhi} of each protected rail segment
# A cell that draws through one of a protected buffer's strap vias adds to its drop on the rail, and every
# such cell stands within two strap pitches of the buffer. A buffer's segment covers its own row and the
# rows directly above and below, which share its two rails, and reaches two pitches to each side of the
# buffer, or from the row's end where the buffer stands that near it.
#
# A row that ends beside an SRAM takes the current of the cells at its end from the first strap inside the
# row alone, since nothing feeds the rails beyond the end. Each such row end is a segment from the end to the
# first VDD or VSS strap, whichever is the farther. Rows stop at the macros' row halo (2.5 um in the partition,
# 1.08 um at the top), so an end within 3 um of an SRAM's side counts as beside it.
proc rail_segments {block} {
  set dbu [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set power [feeding_straps $block VDD]
  set ground [feeding_straps $block VSS]
  set pitch [strap_pitch $power]
  set window [expr {2 * $pitch}]
  set segments {}
  foreach buffer [protected_clock_buffers] {
    set box [$buffer getBBox]
    lappend segments [list buffer [$buffer getName] [expr {[$box xMin] - $window}] [expr {[$box yMin] - $height}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $height}]]
  }

  set reach [expr {round(3.0 * $dbu)}]
  set srams {}
  foreach sram [memories] {
    set box [$sram getBBox]
    lappend srams [list [$sram getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
    foreach sram $srams {
      lassign $sram name sram_x0 sram_y0 sram_x1 sram_y1
      if {$sram_y1 <= $row_y0 || $sram_y0 >= $row_y1} {
        continue
      }
      if {$sram_x1 <= $row_x0 && $row_x0 - $sram_x1 <= $reach} {
        set end_x [expr {max([first_strap $power $row_x0 $row_x1 $row_y0 $row_y1 $pitch], \
          [first_strap $ground $row_x0 $row_x1 $row_y0 $row_y1 $pitch])}]
        lappend segments [list row_end $name $row_x0 $row_y0 $end_x $row_y1]
      } elseif {$sram_x0 >= $row_x1 && $sram_x0 - $row_x1 <= $reach} {
        set end_x [expr {min([first_strap $power $row_x1 $row_x0 $row_y0 $row_y1 $pitch], \
          [first_strap $ground $row_x1 $row_x0 $row_y0 $row_y1 $pitch])}]
        lappend segments [list row_end $name $end_x $row_y0 $row_x1 $row_y1]
      }
    }
  }
  return $segments
}

# proc first_strap: x of the strap nearest to a row's end inside the row, or one pitch in from the end
proc first_strap {straps end other ylo yhi pitch} {
  set step [expr {$other > $end ? 1 : -1}]
  set best [expr {$end + $step * $pitch}]
  foreach strap $straps {
    lassign $strap x strap_y0 strap_y1
    if {$strap_y0 <= $ylo && $strap_y1 >= $yhi && ($x - $end) * $step >= 0 && ($x - $best) * $step < 0} {
      set best $x
    }
  }
  return $best
}

# proc clock_leaves: buffers and inverters, other than the protected ones, that drive a register or clock
# gate clock pin
proc clock_leaves {block protected} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [lsearch -exact $protected $inst] >= 0} {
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
    lassign $segment kind name xlo ylo xhi yhi
    if {[$box xMin] < $xhi && [$box xMax] > $xlo && [$box yMin] < $yhi && [$box yMax] > $ylo} {
      return $segment
    }
  }
  return {}
}

# proc segment_text: what a leaf in a segment stands on
proc segment_text {segment} {
  lassign $segment kind name
  expr {$kind eq "buffer" ? "the rail of $name" : "the row end beside $name"}
}

# proc free_point: {x y orientation} of the nearest site where the cell fits clear of other cells and segments
# The search covers 10 rows up and down and 30 um to each side. Where that window is full it covers 60 um,
# then 120 um, in both directions, so that a leaf stays in its own channel rather than crossing an SRAM.
# Only the cells in the window are known, so a site outside it is never taken. On the derivative's top such
# a site lay 46 um off among cells that the legalizer then pushed the leaf past, and the long clock wire
# broke the skew limit.
proc free_point {block inst segments {reach 30.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach_x [expr {round($reach * $dbu) + $width}]
  set reach_y [expr {10 * $height}]
  if {$reach > 30.0} {
    set reach_y [expr {round($reach * $dbu / $height) * $height}]
  }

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
    lappend blocked [lrange $segment 2 5]
  }
  # Placement blockages count as taken: a leaf moved into the keep-out band in front of an SRAM's pins
  # on the derivative's top was fixed there, and the legality check before global routing failed.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set blockage_box [$blockage getBBox]
    if {[$blockage_box xMax] > $x - $reach_x && [$blockage_box xMin] < $x + $reach_x \
        && [$blockage_box yMax] > $y - $reach_y && [$blockage_box yMin] < $y + $reach_y + $height} {
      lappend blocked [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }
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
        set known [expr {abs($candidate - $x) <= $reach_x - $width}]
        if {$known && $candidate >= $start && (![llength $best] || $distance < [lindex $best 0])} {
          set best [list $distance $candidate $row_y [$row getOrient]]
        }
      }
      set start [expr {max($start, $xhi)}]
    }
  }
  if {![llength $best]} {
    if {$reach < 100.0} {
      return [free_point $block $inst $segments [expr {$reach * 2}]]
    }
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
  set protected [protected_clock_buffers]
  if {![llength $protected]} {
    error "clock leaves: no placed buffer clocks an SRAM alone"
  }
  # Fix the protected buffers and every moved leaf, because later legalization would push them back
  # onto a shared rail.
  foreach buffer $protected {
    $buffer setPlacementStatus FIRM
  }
  set segments [rail_segments $block]
  set leaves [clock_leaves $block $protected]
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
    $leaf setPlacementStatus FIRM
    puts [format "cts: %s off %s, moved from %.3f %.3f to %.3f %.3f um" [$leaf getName] [segment_text $segment] \
      {*}[lmap value [concat $from $x $y] { expr {double($value) / $dbu} }]]
    incr moved
  }
  set row_ends [llength [lsearch -all -index 0 $segments row_end]]
  puts "cts: $moved of [llength $leaves] clock leaf buffers moved off the rails of [llength $protected] SRAM clock\
    buffers and $row_ends row ends beside [llength [memories]] SRAMs"
}
