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
# A leaf buffer drives flop clock pins. Only those on the ungated part of the tree can feed a bank, since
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
    lappend leaves [list $inst {*}[pin_centre $output]]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer on the register tree"
}
puts "cts: [llength $leaves] ungated leaf buffers"

# proc nearest_row_point: the site nearest to x y where a cell of the given width fits in its row
proc nearest_row_point {x y width} {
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

# Give each bank a leaf buffer of its own
# The bank clock pins sit in channels without rows, up to 40 um from the nearest row. A leaf that
# also drives flops slowed their edges past 60 ps at TT, so each bank gets its own BUFx12 at the nearest
# row, fed from the parent of the nearest ungated leaf, one level as deep as the register leaves.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

# Banks whose pins share the nearest row point get their buffers 8 rows apart. Four BUFx12 side by side
# on one rail were the partition's worst IR drop spot.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
set index 0
foreach name $::bank_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [nearest_row_point {*}[pin_centre $pin] [$buffer_master getWidth]] x y
  set crowd [llength [lsearch -all -exact $taken [list $x $y]]]
  lappend taken [list $x $y]
  if {$crowd} {
    set step [expr {($crowd + 1) / 2 * 8 * $row_height * ($crowd % 2 ? 1 : -1)}]
    lassign [nearest_row_point $x [expr {$y + $step}] [$buffer_master getWidth]] x y
  }
  set best {}
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set leaf [lindex $best 1]
  set parent_net [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [pin_centre $pin] pin_x pin_y
  puts [format "cts: %s on %s at %.2f %.2f, fed beside %s, %.1f um of wire to the pin" $name [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$leaf getName] \
    [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]]
  incr index
}

# Move clock leaves off the bank clock buffers' rails and the row ends beside the banks
# In release 1.1 a leaf on the row above bank_clock_buffer_0, on their shared VSS rail at the row end, took
# the VSS drop at the bank clock buffers from 1.70 to 2.48 mV.
source $::env(DESIGN_HOME)/flow/common/clock_leaf_rails.tcl
keep_leaves_off_rails
global_connect
detailed_placement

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
source $::env(DESIGN_HOME)/flow/common/scan_reorder.tcl
repair_timing_helper
detailed_placement

# Move leaves that the repairs' legalization pushed onto a protected rail
keep_leaves_off_rails
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
