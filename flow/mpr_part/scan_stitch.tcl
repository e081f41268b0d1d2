# Scan chain stitching

# The flops are cut into eight horizontal bands of equal count, one chain each. A chain runs from the east
# edge westward through the lower half of its band and back east through the upper half, so both of its
# ends lie near the pins. SDFH has only QN, so every flop inverts and a chain of odd length inverts.
set chain_count 8
set buffer_master_name BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $buffer_master_name]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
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
  list [expr {[$box xMin] - $inset}] [$box yMin]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan: only $total scan flops"
}

# Cut the bands and order each chain
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $band $half end]]
  lappend chains [lmap entry [concat $lower $upper] { lindex $entry 2 }]
  incr start $length
}

# Stitch each chain from scan_in to scan_out
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain scan_in scan_out length inverts, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Feed the first flop through a buffer at the input pin
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  add_buffer "scan_in_buffer_$chain" $buffer_master $in_net $first_net [pin_location $in_port]
  [[lindex $members 0] findITerm SI] connect $first_net

  # Link each flop's QN to the next flop's SI
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SI] connect [output_net $previous]
  }

  # Drive scan_out from the last flop in place of the tie
  set last_net [output_net [lindex $members end]]
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    add_buffer "scan_out_buffer_$chain" $buffer_master $last_net $out_net [pin_location $out_port]
  } elseif {[is_tie [$driver getInst]]} {
    set tie [$driver getInst]
    $driver disconnect
    remove_if_unread $tie
    add_buffer "scan_out_buffer_$chain" $buffer_master $last_net $out_net [pin_location $out_port]
  } elseif {[is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set tie_driver [driver_of $tie_net]
    if {$tie_driver eq "NULL" || ![is_tie [$tie_driver getInst]]} {
      error "scan: scan_out\[$chain\] is driven by logic, not a tie"
    }
    $input disconnect
    remove_if_unread [$tie_driver getInst]
    $input connect $last_net
  } else {
    error "scan: scan_out\[$chain\] is driven by [[[$driver getInst] getMaster] getName]"
  }

  set length [llength $members]
  set inverts [expr {$length % 2}]
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $inverts"
  foreach member $members {
    puts $record "  [$member getName]"
  }
  puts [format "scan: chain %d length %d inverts %d" $chain $length $inverts]
}
close $record

global_connect
puts "scan: $total flops in $chain_count chains"

# Build the scan enable tree
# Its root buffer sits at the scan_en pin and serves as the port's buffer, which the flow's own port
# buffering leaves out because the functional constraints hold scan_en constant.
source $::env(DESIGN_HOME)/flow/common/scan_enable_tree.tcl
