# Scan chain order by clock leaf

# Placement stitched each chain by location alone, so a chain hops between clock leaves and every hop is a
# hold path across the tree's skew. Here each chain keeps its flops and its ends, and visits them leaf by
# leaf. A leaf is the net on the flop's clock pin, so a clock gate without a buffer behind it is a leaf too.
set block [ord::get_db_block]

if {[$block findBTerm {scan_in_top[0]}] ne "NULL"} {
  set in_bus scan_in_top
  set out_bus scan_out_top
} else {
  set in_bus scan_in
  set out_bus scan_out
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reorder_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc reorder_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_chain_buffer {inst} {
  expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# proc chain_source: the flop or port behind a net, through buffers and inverters alone
# Returns the kind, the object, and the cells passed, nearest to the net first. The new links join each
# flop straight to the next, so an inverter pair that repair put on a link goes with it.
proc chain_source {net} {
  set buffers {}
  while {1} {
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      return [list port [lindex [$net getBTerms] 0] $buffers]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst $buffers]
    }
    if {![is_chain_buffer $inst]} {
      return [list other $inst $buffers]
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Trace the chains as placement stitched them
set next {}
set heads {}
foreach inst [$block getInsts] {
  # Spare flops stay off the chains until a fix takes them.
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [chain_source [[$inst findITerm SI] getNet]] kind source buffers
  switch $kind {
    flop {
      dict set next $source $inst
    }
    port {
      dict set heads [$source getName] $inst
    }
    default {
      error "scan reorder: [$inst getName] takes its scan input from [$source getName]"
    }
  }
}

# proc link_length: Manhattan distance between two flops in um
proc link_length {from to} {
  lassign [reorder_centre $from] x0 y0
  lassign [reorder_centre $to] x1 y1
  expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# proc chain_counts: links across leaves and wire of a flop order
proc chain_counts {order} {
  set across 0
  set wire 0.0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [lindex $order [expr {$index - 1}]]
    set to [lindex $order $index]
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr across
    }
    set wire [expr {$wire + [link_length $from $to]}]
  }
  list $across $wire
}

# proc nearest_walk: the units of one leaf, from the one nearest the entry point onward to the nearest
proc nearest_walk {units x y} {
  set order {}
  while {[llength $units]} {
    set best_index 0
    set best_distance {}
    set index 0
    foreach unit $units {
      lassign [reorder_centre [lindex $unit 0]] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set unit [lindex $units $best_index]
    lappend order $unit
    set units [lreplace $units $best_index $best_index]
    lassign [reorder_centre [lindex $unit end]] x y
  }
  return $order
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length leaves, then the flops from scan_in to scan_out"
set total_before 0
set total_after 0
set total_links 0
for {set chain 0} {[$block findBTerm "$in_bus\[$chain\]"] ne "NULL"} {incr chain} {
  set in_name "$in_bus\[$chain\]"
  set out_name "$out_bus\[$chain\]"
  if {![dict exists $heads $in_name]} {
    error "scan reorder: $in_name reaches no flop"
  }

  # Walk the chain from its scan input
  set order [list [dict get $heads $in_name]]
  while {[dict exists $next [lindex $order end]]} {
    lappend order [dict get $next [lindex $order end]]
  }
  set out_port [$block findBTerm $out_name]
  lassign [chain_source [$out_port getNet]] kind last out_buffers
  if {$kind ne "flop" || $last ne [lindex $order end]} {
    error "scan reorder: $out_name is not driven from the end of the chain from $in_name"
  }

  # Join the new end where the path to scan_out stops being the chain's own
  # Synthesis can share the last flop's inverter between scan_out and logic, and rewiring that inverter's
  # input would hand the logic another flop. The new end is joined at the input of the last buffer or
  # inverter, counted from the port, whose output feeds the path alone.
  set tail_pin $out_port
  foreach buffer $out_buffers {
    if {[reorder_load_count [reorder_output_net $buffer]] != 1} {
      break
    }
    set tail_pin [$buffer findITerm A]
  }
  set head_net [[[lindex $order 0] findITerm SI] getNet]

  # Keep each synchronizer's second stage right behind its first
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set name [$inst getName]
    if {[llength $units] && [string first .stage2 $name] >= 0
        && [[lindex $units end 0] getName] eq [string map {.stage2 .stage1} $name]} {
      lset units end [list {*}[lindex $units end] $inst]
      continue
    }
    lappend units [list $inst]
  }

  # Group the units by leaf, each group placed at its member nearest the group's centre
  set groups {}
  set index 0
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] [list $index $unit]
    incr index
  }
  set anchored {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [reorder_centre [lindex $member 1 0]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set anchor {}
    foreach member $members {
      lassign [reorder_centre [lindex $member 1 0]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$anchor eq {} || $distance < [lindex $anchor 1]} {
        set anchor [list [lindex $member 0] $distance]
      }
    }
    lappend anchored [list [lindex $anchor 0] [lmap member $members { lindex $member 1 }]]
  }

  # Visit the leaves in chain order and walk each leaf from the nearest flop
  lassign [reorder_centre [lindex $order 0]] x y
  set new_order {}
  foreach group [lsort -integer -index 0 $anchored] {
    foreach unit [nearest_walk [lindex $group 1] $x $y] {
      lappend new_order {*}$unit
    }
    lassign [reorder_centre [lindex $new_order end]] x y
  }

  # Reconnect the scan inputs and the scan output
  set old_buffers {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_buffers {*}[lindex [chain_source [$si getNet]] 2]
    $si disconnect
  }
  [[lindex $new_order 0] findITerm SI] connect $head_net
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set previous [lindex $new_order [expr {$index - 1}]]
    [[lindex $new_order $index] findITerm SI] connect [reorder_output_net $previous]
  }
  $tail_pin disconnect
  $tail_pin connect [reorder_output_net [lindex $new_order end]]

  # Take out buffers and inverters that fed only old scan inputs
  foreach buffer $old_buffers {
    if {[string match scan_in* [$buffer getName]]} {
      continue
    }
    set output_net [reorder_output_net $buffer]
    if {$output_net eq "NULL" || (![llength [$output_net getBTerms]] && [llength [$output_net getITerms]] == 1)} {
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
    }
  }

  lassign [chain_counts $order] across_before wire_before
  lassign [chain_counts $new_order] across_after wire_after
  set leaves [dict size $groups]
  incr total_before $across_before
  incr total_after $across_after
  incr total_links [expr {[llength $order] - 1}]
  puts [format "scan reorder: chain %d, %d flops on %d leaves, links across leaves %d to %d, wire %.0f to %.0f um" \
    $chain [llength $order] $leaves $across_before $across_after $wire_before $wire_after]
  puts $record "chain $chain $in_name $out_name [llength $new_order] $leaves"
  foreach inst $new_order {
    puts $record "  [$inst getName]"
  }
}
close $record
puts "scan reorder: $chain chains, $total_links links, $total_before across leaves before and $total_after after"

# Keep the repair off the scan enable
# The hook frees scan_en to expose the links above, which also times scan_en to every SE pin at the full
# clock rate. scan_en changes only while the clocks are stopped, and its tree is kept from repair, so
# those paths are taken out of the repair here.
set_false_path -from [get_ports scan_en]

# Estimate the new links for the repair
estimate_parasitics -placement
