# Top clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# proc inst_centre: centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the strip centre
# The strip is the gap between the two stacked staging SRAMs, at the die's centre line. Every
# multiplexer goes there, so the four partition trunks start from one point and have equal length.
# The staging SRAMs are the widest blocks other than the partitions, wider than the derivative's parity SRAMs.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {^u_part[0-9]$} [$inst getName]]} {
    lappend blocks [list $inst [[$inst getMaster] getWidth]]
  }
}
set widest [tcl::mathfunc::max {*}[lmap entry $blocks { lindex $entry 1 }]]
set srams [lmap entry $blocks { expr {[lindex $entry 1] == $widest ? [lindex $entry 0] : [continue]} }]
if {[llength $srams] != 2} {
  error "cts: expected two staging SRAMs, found [llength $srams]"
}
lassign [lsort -integer -index 1 [lmap sram $srams { list $sram {*}[inst_centre $sram] }]] lower upper
set strip_x [lindex $lower 1]
set strip_y [expr {([[[lindex $lower 0] getBBox] yMax] + [[[lindex $upper 0] getBBox] yMin]) / 2}]
puts [format "cts: strip centre at %.2f %.2f" [expr {double($strip_x) / $dbu}] [expr {double($strip_y) / $dbu}]]

# Move the clock multiplexers to the strip
# Each multiplexer and its select inverter move as a pair. The four partition multiplexers sit in the
# middle, with the core and pixel multiplexers beside them, and the legalizer finds the nearest sites.
set offsets {
  g_part_clock[0] {-2.0 0.6}
  g_part_clock[1] {2.0 0.6}
  g_part_clock[2] {-2.0 -0.6}
  g_part_clock[3] {2.0 -0.6}
  u_core_clock_mux {-5.0 0.0}
  u_pixel_clock_mux {5.0 0.0}
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_clock_reset\.(g_part_clock\\\[\d\\\]|u_core_clock_mux|u_pixel_clock_mux)} $name -> key]} {
    continue
  }
  lassign [dict get $offsets [string map {\\ {}} $key]] dx dy
  if {[string match *u_select_inv $name]} {
    set dx [expr {$dx + ($dx < 0 ? -0.6 : 0.6)}]
  }
  $inst setLocation [expr {$strip_x + round($dx * $dbu)}] [expr {$strip_y + round($dy * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 12} {
  error "cts: moved $moved multiplexer cells, expected 12"
}
detailed_placement
puts "cts: $moved multiplexer cells placed in the strip"

# Use the SLVT multiplexers
set fast_mux [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset.*_clock_mux.u_mux} [$inst getName]]} {
    $inst swapMaster $fast_mux
  }
}

# Take the SRAM and partition clock pins off the tree
# The tree builder puts macros on a tree of their own. post_cts.tcl hangs the staging SRAMs, and the
# derivative's parity SRAMs, on the register tree ahead of their writers and drives each partition from its
# multiplexer over a trunk of its own.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[regexp {^u_part[0-9]$} [$inst getName]]} {
    lappend ::partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  } else {
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  }
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins taken off the tree"

# Take the scan lockups off the tree
# Each partition's lockup latches are clocked from the end of its trunk, beside its clock pin, and
# placed beside the scan input that each one drives, on the spine side of the partition's pin edge.
set ::lockup_clock_pins {}
set lockup_width [[[ord::get_db] findMaster DLLx1_ASAP7_75t_R] getWidth]
foreach inst [$block getInsts] {
  if {![regexp {^u_scan_lockup(\d)\.g_bit\\\[(\d)\\\]\.u_latch$} [$inst getName] -> part bit]} {
    continue
  }
  set pin [$inst findITerm CLK]
  lappend ::lockup_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
  set partition [$block findInst u_part$part]
  set target [$partition findITerm "scan_in\[$bit\]"]
  set box [$target getBBox]
  set outline [$partition getBBox]
  set side [expr {[$box xMin] + [$box xMax] > [$outline xMin] + [$outline xMax] ? 1 : -1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * round(1.0 * $dbu) - ($side < 0 ? $lockup_width : 0)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[llength $::lockup_clock_pins] != 32} {
  error "cts: found [llength $::lockup_clock_pins] scan lockups, expected 32"
}
detailed_placement
puts "cts: [llength $::lockup_clock_pins] scan lockups taken off the tree and placed by their partition pins"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build the tree from SLVT BUFx12
# The top's share of the insertion is what the partition's own 300 ps leave of 595 ps, and the path
# from the clk pin on the south edge to a north partition runs about 250 um. An RVT tree and trunk took
# 301 ps to the partition pins at SS, so the top's tree, trunks and multiplexers use SLVT cells.
set_cts_config -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL

# Bound the skew
# The hierarchy allows 100 ps. The top's own tree gets 40, like a partition's.
set max_skew 40
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew $max_skew]
puts "cts: tree options $::env(CTS_ARGS)"
