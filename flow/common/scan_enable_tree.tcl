# Scan enable tree

# The scan enable is static in every mode, so the tree is sized for slew and load alone, with RVT cells for
# the least leakage. Leaf buffers take clusters of at most 80 pins within 40 um, about 100 fF with their
# wire, which a BUFx16f drives at SS in about 130 ps against the 320 ps limit. Each trunk buffer takes at
# most 12 buffers within 100 um.
set leaf_master_name BUFx16f_ASAP7_75t_R
set trunk_master_name BUFx16f_ASAP7_75t_R
set root_master_name BUFx16f_ASAP7_75t_R
set inverter_master_name INVx4_ASAP7_75t_R
set leaf_fanout 80
set leaf_span_um 40.0
set trunk_fanout 12
set trunk_span_um 100.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc enable_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc enable_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# proc is_repeater: a buffer or inverter that the layout tool may have put in and that is not kept
proc is_repeater {inst} {
  expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the root behind the scan enable pins
# Every SE pin is traced back through repeaters to the first other driver, which must be the same for all
# of them and reach them without inversion.
set enable_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend enable_pins $pin
    }
  }
}
if {![llength $enable_pins]} {
  error "scan enable: no SE pins"
}
set roots {}
foreach pin $enable_pins {
  set net [$pin getNet]
  set inversions 0
  while {1} {
    set driver [enable_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[enable_input [$driver getInst]] getNet]
  }
  if {$inversions % 2} {
    error "scan enable: [[$pin getInst] getName] takes an inverted scan enable"
  }
  dict set roots [$net getName] $net
}
if {[dict size $roots] != 1} {
  error "scan enable: the SE pins hang on [dict size $roots] roots ([dict keys $roots])"
}
set root_net [lindex [dict values $roots] 0]

# proc enable_loads: the loads behind a net, through the repeaters that carry the scan enable
# Returns pairs of load and polarity, and adds the repeaters passed through to the list named. An inverter
# that takes the true scan enable and feeds only loads of the inverted one, such as the select inverter of
# a clock multiplexer, counts as a load and keeps everything behind it.
proc enable_loads {net polarity repeaters_name} {
  upvar $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [enable_output $inst]
    if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"
        && ![llength [[$output getNet] getBTerms]]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      set inner_repeaters {}
      set inner [enable_loads [$output getNet] [expr {$polarity ^ $inverts}] inner_repeaters]
      set kept [expr {$inverts && !$polarity && [llength $inner] && [lsearch -exact -index 1 $inner 0] < 0}]
      if {!$kept} {
        lappend loads {*}$inner
        lappend repeaters $inst {*}$inner_repeaters
        continue
      }
    }
    lappend loads [list $iterm $polarity]
  }
  return $loads
}

# Take out the repeaters that placement put on the scan enable
set old_repeaters {}
set entries [enable_loads $root_net 0 old_repeaters]
set loads [lmap entry [lsearch -all -inline -index 1 $entries 0] { lindex $entry 0 }]
set inverted_loads [lmap entry [lsearch -all -inline -index 1 $entries 1] { lindex $entry 0 }]
foreach entry $entries {
  [lindex $entry 0] disconnect
}
set old_nets [lmap inst $old_repeaters { [enable_output $inst] getNet }]
foreach inst $old_repeaters {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "scan enable: root [$root_net getName], [llength $loads] loads, [llength $inverted_loads] inverted loads,\
  [llength $old_repeaters] repeaters taken out"

# proc enable_row_point: the nearest site to x y where a cell of the given width fits in a row
proc enable_row_point {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site_width * $site_width}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  lrange $best 1 2
}

# proc enable_clusters: split points {x y item} into clusters of at most fanout points within span
# Each cut runs across the longer side, at the count that leaves whole clusters on both sides.
proc enable_clusters {points fanout span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $fanout && $width + $height <= $span} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
  concat [enable_clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [enable_clusters [lrange $sorted $cut end] $fanout $span]
}

# proc enable_buffer: a placed buffer at the point given, driving a new net
proc enable_buffer {name master x y} {
  set block [ord::get_db_block]
  lassign [enable_row_point $x $y [$master getWidth]] row_x row_y
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $row_x $row_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Build the tree from the loads upward
set points [lmap iterm $loads { list {*}[iterm_centre $iterm] $iterm }]
set tree_buffers {}
set tree_nets {}
set level 0
set fanout $leaf_fanout
set span [expr {round($leaf_span_um * $dbu)}]
set master [$db findMaster $leaf_master_name]
while {1} {
  set clusters [enable_clusters $points $fanout $span]

  # Join far buffers by fanout alone where the span would leave each on its own
  if {$level && [llength $clusters] == [llength $points]} {
    set clusters [enable_clusters $points $fanout [expr {1 << 40}]]
  }
  set next_points {}
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / double([llength $cluster]))}]
    set buffer [enable_buffer "scan_enable_level${level}_$index" $master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    lappend tree_buffers $buffer
    lappend tree_nets $net
    lappend next_points [list {*}[$buffer getLocation] [$buffer findITerm A]]
    incr index
  }
  puts "scan enable: level $level, [llength $clusters] buffers"
  if {[llength $clusters] == 1} {
    break
  }
  set points $next_points
  set fanout $trunk_fanout
  set span [expr {round($trunk_span_um * $dbu)}]
  set master [$db findMaster $trunk_master_name]
  incr level
}

# Feed the tree from a buffer at the root's driver
# At the partition the driver is the scan_en pin, and this buffer is the port's own.
set top_input [lindex $next_points 0 2]
set driver [enable_driver $root_net]
if {$driver ne "NULL"} {
  lassign [iterm_centre $driver] root_x root_y
} else {
  set box [[lindex [[lindex [$root_net getBTerms] 0] getBPins] 0] getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root_buffer [enable_buffer scan_enable_root [$db findMaster $root_master_name] $root_x $root_y]
$top_input connect [[$root_buffer findITerm Y] getNet]
[$root_buffer findITerm A] connect $root_net
lappend tree_buffers $root_buffer
lappend tree_nets [[$root_buffer findITerm Y] getNet] $root_net

# Give the loads of the inverted scan enable an inverter of their own
# A repeater that placement shared between both polarities has been taken out above, so those loads are
# fed again from the root buffer.
if {[llength $inverted_loads]} {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $inverted_loads { lindex [iterm_centre $iterm] 0 }]] / double([llength $inverted_loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $inverted_loads { lindex [iterm_centre $iterm] 1 }]] / double([llength $inverted_loads]))}]
  set inverter [enable_buffer scan_enable_inverter [$db findMaster $inverter_master_name] $x $y]
  [$inverter findITerm A] connect [[$root_buffer findITerm Y] getNet]
  foreach iterm $inverted_loads {
    $iterm connect [[$inverter findITerm Y] getNet]
  }
  lappend tree_buffers $inverter
  lappend tree_nets [[$inverter findITerm Y] getNet]
}

# Connect the new cells' supplies
global_connect

# Keep the tree from repair
set_dont_touch [get_cells [lmap buffer $tree_buffers { $buffer getName }]]
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
puts "scan enable: [llength $tree_buffers] cells in [expr {$level + 2}] levels drive\
  [expr {[llength $loads] + [llength $inverted_loads]}] loads"
