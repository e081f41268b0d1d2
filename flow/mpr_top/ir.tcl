# Top grid drop before placement

# The loads are the planned peaks times the specification's margin of 1.25, and the limit is the top's 2.5%
# share of the 3% drop, which leaves 0.5% to the partition. Drops count against the typical supply, at which
# power is computed for sign-off.
set load_factor 1.25
set partition_density 3.0
set spine_density 1.3
set sram_power 9.0e-3
set parity_sram_power 2.5e-3
set supply 0.7
set bump_pitch 50.0
set pad_size 16.0
set limit_pct 2.5

# Read the floorplan at the typical corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)

# Scale the planned peaks by the core clock
# The densities and the SRAMs' figures were planned at 0.943 ns, and each block's power follows the clock at
# its energy per cycle. The derivative's parity SRAMs take a 256x32 SRAM's figure.
set planned_period 943.0
set clock_scale [expr {$planned_period / [get_property [get_clocks clk] period]}]
set partition_density [expr {$partition_density * $clock_scale}]
set spine_density [expr {$spine_density * $clock_scale}]
set sram_power [expr {$sram_power * $clock_scale}]
set parity_sram_power [expr {$parity_sram_power * $clock_scale}]
puts [format "ir: planned peaks scaled by %.3f to clk's %.0f ps" $clock_scale [get_property [get_clocks clk] period]]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Sort the instances
# The staging SRAMs are the widest blocks other than the partitions, and the rest are parity SRAMs.
set cells {}
set partitions {}
set srams {}
set parity_srams {}
set widest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![regexp {^u_part[0-9]$} [$inst getName]]} {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[regexp {^u_part[0-9]$} [$inst getName]]} {
      lappend partitions $inst
    } elseif {[$master getWidth] == $widest} {
      lappend srams $inst
    } else {
      lappend parity_srams $inst
    }
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# Estimate the top's logic power
# The timer's figure, with every input at its default toggle rate, leaves out the clock tree and the fill
# bursts, so the logic takes at least the planned density of the spine less the staging SRAMs.
set timer_power [lindex [sta::design_power [sta::cmd_scene]] 3]
set core [$block getCoreArea]
set region [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach inst $partitions {
  set box [$inst getBBox]
  set region [expr {$region - double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set planned_power [expr {$spine_density * $region * 1e-6 - [llength $srams] * $sram_power \
  - [llength $parity_srams] * $parity_sram_power}]
set logic_power [expr {max($timer_power, $planned_power)}]
puts [format "ir: top logic %.2f mW by the timer, %.2f mW by the planned density, %d cells" \
  [expr {1e3 * $timer_power}] [expr {1e3 * $planned_power}] [llength $cells]]

# Spread the cells evenly over the rows
# The cells are unplaced before placement, so each is put at an even share of the row sites, which stands
# for the uniform density that placement aims at. Nothing of this is saved.
set segments {}
set total_sites 0
foreach row [$block getRows] {
  lappend segments [list $row $total_sites]
  incr total_sites [$row getSiteCount]
}
set step [expr {double($total_sites) / [llength $cells]}]
set index 0
set segment 0
foreach inst $cells {
  set site [expr {int($index * $step)}]
  while {$segment + 1 < [llength $segments] && [lindex $segments [expr {$segment + 1}] 1] <= $site} {
    incr segment
  }
  lassign [lindex $segments $segment] row first
  set origin [$row getOrigin]
  set x [expr {[lindex $origin 0] + ($site - $first) * [$row getSpacing]}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $origin 1]
  $inst setPlacementStatus PLACED
  incr index
}

# Load every instance with its peak times the margin
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_factor * $logic_power * $share}]
}
set partition_power 0.0
foreach inst $partitions {
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set partition_power [expr {$partition_density * $area * 1e-6}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_factor * $partition_power}]
}
foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_factor * $sram_power}]
}
foreach inst $parity_srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_factor * $parity_sram_power}]
}
set total [expr {$load_factor * ($logic_power + [llength $partitions] * $partition_power \
  + [llength $srams] * $sram_power + [llength $parity_srams] * $parity_sram_power)}]
puts [format "ir: load %.1f mW: %.2f a partition, %.2f a staging SRAM, %.2f of top logic, times %.2f" \
  [expr {1e3 * $total}] [expr {1e3 * $partition_power}] [expr {1e3 * $sram_power}] [expr {1e3 * $logic_power}] \
  $load_factor]
if {[llength $parity_srams]} {
  puts [format "ir: %.2f mW a parity SRAM" [expr {1e3 * $parity_sram_power}]]
}

# Write the bump arrays
# Each rail has bumps at the bump pitch, VSS offset from VDD by half a pitch in x and y, about the die's
# centre. Every bump is a pad whose feed points are the M9 straps under it.
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
foreach net {VDD VSS} offset [list [expr {-$bump_pitch / 4}] [expr {$bump_pitch / 4}]] volts [list $supply 0] {
  set file $::env(OUTPUT_DIR)/$net.src
  set sources [open $file w]
  set count 0
  for {set i -10} {$i <= 10} {incr i} {
    for {set j -10} {$j <= 10} {incr j} {
      set x [expr {$centre_x + $offset + $i * $bump_pitch}]
      set y [expr {$centre_y + $offset + $j * $bump_pitch}]
      set inside_x [expr {$x > $pad_size / 2 && $x < $die_width - $pad_size / 2}]
      set inside_y [expr {$y > $pad_size / 2 && $y < $die_height - $pad_size / 2}]
      if {$inside_x && $inside_y} {
        puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad_size $volts]
        incr count
      }
    }
  }
  close $sources
  puts "ir: $count bumps on $net"
}

# Write the feed points for sign-off
# Each feed point is an M9 strap of the rail under one of its pads, at the pad's centre.
set points [open $::env(OUTPUT_DIR)/sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
      }
    }
  }
  set entries {}
  set file [open $::env(OUTPUT_DIR)/$net.src]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x y
    foreach strap [lsort -unique $straps] {
      set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      if {abs($middle - $x) <= $pad_size / 2} {
        lappend entries [format {["M9", %.3f, %.3f]} $middle $y]
      }
    }
  }
  close $file
  puts $points "sources.$net = \[[join $entries {, }]\]"
  puts "ir: [llength $entries] feed points on $net"
}
close $points

# Analyze each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUTPUT_DIR)/$net.src -voltage_file $::env(OUTPUT_DIR)/$net.voltage.csv
}

# Report the worst drop of each rail
set failed 0
foreach net {VDD VSS} level [list $supply 0] {
  set worst -1.0
  set file [open $::env(OUTPUT_DIR)/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {abs($level - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where $instance
    }
  }
  close $file
  if {$worst < 0} {
    error "ir: no voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V at %s, limit %.1f%%: %s" \
    $net [expr {1e3 * $worst}] $percent $supply $where $limit_pct $verdict]
}
if {$failed} {
  error "ir: the floorplanned grid exceeds the top's share of the drop"
}
