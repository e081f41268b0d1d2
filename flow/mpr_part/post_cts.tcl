# Partition clock tree, banks and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# proc is_ungated: the buffer is fed from the clk port through buffers and inverters alone
proc is_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Find the ungated leaf buffers
# A leaf buffer drives flop clock pins. Only one on the ungated part of the tree may take a bank, since
# the banks were never behind a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [output_of $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [is_ungated $inst]} {
    lappend leaves [list $inst $net {*}[pin_centre $output] $flops]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer on the register tree"
}
puts "cts: [llength $leaves] ungated leaf buffers"

# Hang each bank on the nearest free leaf
set taken {}
foreach entry $::bank_clock_pins {
  lassign $entry name old_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [pin_centre $pin] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf inst net leaf_x leaf_y flops
    if {[$inst getName] in $taken} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst $net $flops]
    }
  }
  lassign $best distance inst net flops
  $pin connect $net
  lappend taken [$inst getName]
  puts [format "cts: %s on %s (%d flops), %.1f um away" $name [$inst getName] $flops [expr {double($distance) / $dbu}]]
}

# Read the constraints again behind the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]

# Free scan_en
# The functional constraints hold scan_en low, which hides the scan paths from QN to SI. Freed, their
# hold is repaired here at the full clock rate, which covers the slower shift mode too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
