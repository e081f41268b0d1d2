# Top scan chain stitching

# Chains 0 to 6 take the core tree and chain 7 the pixel tree, whose few flops fill one chain, and no chain
# mixes trees, so no lockup latch is needed. The constraints time chain 7's ports on the pixel clock, so
# this split must not change without them. Each tree's flops are cut into vertical stripes of equal count,
# one chain each, and a chain runs north through the west half of its stripe and back south through the east
# half, so both ends lie near the scan pins on the south edge. SDFH has only QN, so every flop inverts.
set chain_count 8
set buffer_master_name BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $buffer_master_name]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan: [$inst getName] has no output"
}

# clock_tree: a flop's clock pin net, traced back through clock gates and buffers to its clock multiplexer
proc clock_tree {net} {
  upvar #0 ::scan_clock_trees trees
  set start $net
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[info exists trees($net)]} {
      return [set trees($start) $trees($net)]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match *u_core_clock_mux* [$inst getName]]} {
      return [set trees($start) core]
    }
    if {[string match *u_pixel_clock_mux* [$inst getName]]} {
      return [set trees($start) pixel]
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock multiplexer behind [$start getName]"
}

proc add_buffer {name master input_net output_net near} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc remove_if_unread {tie} {
  set net [output_net $tie]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  set inset [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  list [$box xMin] [expr {[$box yMin] + $inset}]
}

# Collect the scan flops by clock tree
array unset ::scan_clock_trees
set flops {core {} pixel {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set tree [clock_tree [[$inst findITerm CLK] getNet]]
    dict lappend flops $tree [list {*}[centre $inst] $inst]
  }
}
set total [expr {[llength [dict get $flops core]] + [llength [dict get $flops pixel]]}]
set pixel_chains 1
if {![llength [dict get $flops pixel]]} {
  error "scan: no flops on the pixel tree"
}
set chain_trees [concat [lrepeat [expr {$chain_count - $pixel_chains}] core] [lrepeat $pixel_chains pixel]]

# Keep each synchronizer's second stage right behind its first
# A chain that left a first stage for another flop would give that stage a second load besides its second
# stage, so the pair stays together and the first stage never ends a chain.
set followers {}
foreach tree {core pixel} {
  set members {}
  foreach entry [dict get $flops $tree] {
    set name [[lindex $entry 2] getName]
    if {[string first .stage2 $name] >= 0} {
      set first [$block findInst [string map {.stage2 .stage1} $name]]
      if {$first ne "NULL" && [string match SDFH* [[$first getMaster] getName]]} {
        dict set followers $first [lindex $entry 2]
        continue
      }
    }
    lappend members $entry
  }
  dict set flops $tree $members
}

# Cut each tree into stripes and order each chain
set chains {}
foreach tree {core pixel} {
  set members [lsort -integer -index 0 [dict get $flops $tree]]
  set count [llength [lsearch -all $chain_trees $tree]]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {[llength $members] / $count + ($chain < [llength $members] % $count ? 1 : 0)}]
    set stripe [lrange $members $start [expr {$start + $length - 1}]]
    set half [expr {$length / 2}]
    set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $west $east] {
      lappend order [lindex $entry 2]
      if {[dict exists $followers [lindex $entry 2]]} {
        lappend order [dict get $followers [lindex $entry 2]]
      }
    }
    lappend chains $order
    incr start $length
  }
}

# Stitch each chain from scan_in_top to scan_out_top
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inverts tree, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in_top\[$chain\]"]
  set out_port [$block findBTerm "scan_out_top\[$chain\]"]

  # Feed the first flop through a buffer at the input pin
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_top_$chain"]
    $in_port connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_in_top_${chain}_buffered"]
  add_buffer "scan_in_top_buffer_$chain" $buffer_master $in_net $first_net [pin_location $in_port]
  [[lindex $members 0] findITerm SI] connect $first_net

  # Link each flop's QN to the next flop's SI
  for {set index 1} {$index < [llength $members]} {incr index} {
    [[lindex $members $index] findITerm SI] connect [output_net [lindex $members [expr {$index - 1}]]]
  }

  # Drive scan_out_top from the last flop in place of the tie
  set last_net [output_net [lindex $members end]]
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      error "scan: scan_out_top\[$chain\] is driven by [[$inst getMaster] getName]"
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set tie_driver [driver_of [[$inst findITerm A] getNet]]
      if {$tie_driver eq "NULL" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
        error "scan: scan_out_top\[$chain\] is driven by logic, not a tie"
      }
      [$inst findITerm A] disconnect
      remove_if_unread [$tie_driver getInst]
      [$inst findITerm A] connect $last_net
    } else {
      $driver disconnect
      remove_if_unread $inst
      add_buffer "scan_out_top_buffer_$chain" $buffer_master $last_net $out_net [pin_location $out_port]
    }
  } else {
    add_buffer "scan_out_top_buffer_$chain" $buffer_master $last_net $out_net [pin_location $out_port]
  }

  set length [llength $members]
  set tree [lindex $chain_trees $chain]
  puts $record "chain $chain scan_in_top\[$chain\] scan_out_top\[$chain\] $length [expr {$length % 2}] $tree"
  foreach member $members {
    puts $record "  [$member getName]"
  }
  puts [format "scan: chain %d on the %s tree, length %d" $chain $tree $length]
}
close $record

global_connect
puts "scan: $total flops in $chain_count chains"

# Build the scan enable tree
source $::env(DESIGN_HOME)/flow/common/scan_enable_tree.tcl
