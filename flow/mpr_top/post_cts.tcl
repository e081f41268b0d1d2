# Top trunks, SRAM clocks, balance and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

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

# proc add_buffer: a buffer at x y that takes the loads of net and is driven by it
proc add_buffer {net name x y master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block "${name}_net"]
  $output_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

# proc path_point: the point at distance along the path through the given corners
proc path_point {corners distance} {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $index == [llength $corners] - 1} {
      set fraction [expr {$length ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Build the partition trunks
# Each partition clock pin lies on the partition's spine edge, at the same distance from the strip. The
# trunk runs along the strip to a column 4 um inside the spine, up or down that column and across to
# the pin, with an SLVT BUFx12 beside the multiplexer, one half way and one next to the pin, so all four are
# alike. The partition's scan lockups hang on the last stage with its clock pin.
set trunk_offset [expr {round(4.0 * $dbu)}]
set ::trunk_roots {}
foreach entry $::partition_clock_pins {
  lassign $entry part_name net_name
  set part [$block findInst $part_name]
  set pin [$part findITerm clk]
  set net [$block findNet $net_name]
  set mux [driver_of $net]
  lassign [pin_centre [output_of $mux]] mux_x mux_y
  lassign [pin_centre $pin] pin_x pin_y
  set column_x [expr {$pin_x + ($mux_x > $pin_x ? $trunk_offset : -$trunk_offset)}]
  set corners [list [list $mux_x $mux_y] [list $column_x $mux_y] [list $column_x $pin_y] [list $pin_x $pin_y]]
  set length [expr {abs($column_x - $mux_x) + abs($pin_y - $mux_y) + abs($pin_x - $column_x)}]
  $pin connect $net
  foreach lockup $::lockup_clock_pins {
    if {[lindex $lockup 1] eq $net_name} {
      [[$block findInst [lindex $lockup 0]] findITerm CLK] connect $net
    }
  }
  set stage_net $net
  set index 0
  foreach distance [list [expr {round(1.0 * $dbu)}] [expr {$length / 2}] [expr {$length - round(6.0 * $dbu)}]] {
    set buffer [add_buffer $stage_net "${part_name}_trunk_$index" {*}[path_point $corners $distance] BUFx12_ASAP7_75t_SL]
    set stage_net [[$buffer findITerm Y] getNet]
    incr index
  }
  lappend ::trunk_roots $net
  puts [format "cts: %s trunk of %.1f um from %s" $part_name [expr {double($length) / $dbu}] [$mux getName]]
}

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

# Rebuild the scan clock stems
# The functional constraints hold the scan clocks low, so the tree builder leaves their ports alone and
# placement buffered them as long data nets. In shift that put the core multiplexer 200 ps behind the
# pixel multiplexer, both on scan_clk_top. Each stem is rebuilt like clk's, with one SLVT BUFx12 at the
# port and one beside its multiplexers, and kept from later repair.
proc stem_sinks {net buffers_name sinks_name} {
  upvar $buffers_name buffers $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      stem_sinks [[output_of $inst] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}

set ::stem_nets {}
foreach port {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffers {}
  set sinks {}
  stem_sinks $net buffers sinks
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set output_net [[output_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  set sink_x 0
  set sink_y 0
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    incr sink_x $x
    incr sink_y $y
  }
  set sink_x [expr {$sink_x / [llength $sinks]}]
  set sink_y [expr {$sink_y / [llength $sinks]}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stem_net [odb::dbNet_create $block "${port}_stem"]
  set sink_net [odb::dbNet_create $block "${port}_stem_leaf"]
  foreach {name input output x y} [list "${port}_stem_root" $net $stem_net $port_x $port_y \
      "${port}_stem_leaf_buffer" $stem_net $sink_net $sink_x [expr {$sink_y - round(1.0 * $dbu)}]] {
    lassign [nearest_row_point $x $y [$buffer_master getWidth]] row_x row_y
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $row_x $row_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
  }
  foreach sink $sinks {
    $sink connect $sink_net
  }
  lappend ::stem_nets $net $stem_net $sink_net
  puts "cts: $port stem rebuilt, [llength $buffers] placement buffers removed, [llength $sinks] multiplexer inputs"
}

# Find the core tree root
set core_mux [$block findInst {u_clock_reset.u_core_clock_mux.u_mux}]
if {$core_mux eq "NULL"} {
  error "cts: no core clock multiplexer"
}
set core_root [[$core_mux findITerm Y] getNet]

# proc is_ungated: the buffer is fed from the core multiplexer through buffers and inverters alone
proc is_ungated {inst core_mux} {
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
    set inst [driver_of [$input getNet]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {$inst eq $core_mux} {
      return 1
    }
  }
  return 0
}

# Find the ungated leaf buffers of the core tree
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[output_of $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [is_ungated $inst $core_mux]} {
    lappend leaves [list $inst {*}[pin_centre [output_of $inst]]]
  }
}
if {![llength $leaves]} {
  error "cts: no ungated leaf buffer on the core tree"
}
puts "cts: [llength $leaves] ungated leaf buffers on the core tree"

# Read the constraints again behind the tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# proc mean_arrival: mean late arrival at the given clock pins of the database
proc mean_arrival {iterms} {
  set arrivals [lmap iterm $iterms { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# proc core_flop_mean: mean arrival at the core tree's own flops
proc core_flop_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# proc feed_above: the net that feeds the driver of a core tree net, or NULL at the core root
proc feed_above {net core_mux} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || $driver eq $core_mux || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return NULL
  }
  [$driver findITerm A] getNet
}

# proc hang_sinks: clock the sinks from a new buffer at x y, fed from the core tree at or above the net
# feed, so that the mean arrival at the measured clock pins comes within the tolerance of the target
# The feed moves up the tree while they are late. A feed that leaves them early gets buffers in series,
# each of the threshold flavour that brings them nearest the target. The result is {arrival, levels moved
# up, buffers in series}.
proc hang_sinks {sinks measured name x y feed target tolerance core_mux} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  set input [$buffer findITerm A]
  $input connect $feed
  estimate_parasitics -placement
  set arrival [mean_arrival $measured]

  # Move up while late
  set levels 0
  while {$arrival > $target + $tolerance} {
    set above [feed_above $feed $core_mux]
    if {$above eq "NULL"} {
      break
    }
    set feed $above
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set arrival [mean_arrival $measured]
    incr levels
  }

  # Add series buffers while early
  set stages 0
  while {$arrival < $target - $tolerance && $stages < 3} {
    set stage [odb::dbInst_create $block $master "${name}_series_$stages"]
    set stage_net [odb::dbNet_create $block "${name}_series_${stages}_net"]
    $stage_net setSigType CLOCK
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    $input disconnect
    $input connect $stage_net
    [$stage findITerm Y] connect $stage_net
    set input [$stage findITerm A]
    $input connect $feed
    set best {}
    foreach flavour {SL L R} {
      $stage swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_$flavour]
      estimate_parasitics -placement
      set arrival [mean_arrival $measured]
      if {![llength $best] || abs($arrival - $target) < [lindex $best 0]} {
        set best [list [expr {abs($arrival - $target)}] $flavour]
      }
    }
    $stage swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_[lindex $best 1]]
    estimate_parasitics -placement
    set arrival [mean_arrival $measured]
    incr stages
  }
  list $arrival $levels $stages
}

# proc clock_iterm: the clock pin of the register that owns a timing pin
proc clock_iterm {pin} {
  sta::sta_to_db_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
}

# proc clock_sinks: the register clock pins below a clock net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend sinks {*}[clock_sinks [[output_of $inst] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Find the input registers
# These are the flops whose hold from an AXI or command input fails before repair. Their budgets count
# from the mean clock arrival, so a flop that is clocked after the mean needs hold buffers for that skew.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set input_ports [get_ports -filter "direction == input" {m_axi_* s_cmd_*}]
set input_registers {}
foreach pin [get_fanout -from $input_ports -endpoints_only -flat] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $hold_margin} {
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path ne "" && [get_property [get_property $path startpoint] is_port]} {
    dict set input_registers [clock_iterm $pin] 1
  }
}

# Group them by the ungated tree buffer above them
# A register behind a clock gate moves with its gate, and only where every register of that gate is an
# input register.
set group_pins {}
set group_registers {}
set shared 0
foreach register [dict keys $input_registers] {
  set moved $register
  set driver [driver_of [$moved getNet]]
  while {$driver ne "NULL" && ![is_ungated $driver $core_mux]} {
    if {![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      set driver NULL
      break
    }
    set moved [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set driver [driver_of [$moved getNet]]
  }
  if {$driver eq "NULL"} {
    incr shared
    continue
  }
  if {$moved ne $register} {
    set others 0
    foreach sink [clock_sinks [[output_of [$moved getInst]] getNet]] {
      if {![dict exists $input_registers $sink]} {
        incr others
      }
    }
    if {$others} {
      incr shared
      continue
    }
  }
  if {![dict exists $group_pins $driver] || $moved ni [dict get $group_pins $driver]} {
    dict lappend group_pins $driver $moved
  }
  dict lappend group_registers $driver $register
}
puts "cts: [dict size $input_registers] input registers under [dict size $group_pins] ungated buffers,\
  $shared of them behind clock gates shared with other registers"

# Clock the input registers from early leaves
# Each group's clock pins, or its clock gates, get a buffer of their own, placed among them, that clocks
# the registers 20 ps before the core flops' mean. The sign-off's port skew allows 30 ps at ASAP7.
set input_lead 20.0
set input_target [expr {[core_flop_mean] - $input_lead}]
set index 0
dict for {driver moved} $group_pins {
  set registers [dict get $group_registers $driver]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [pin_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $moved]
  lassign [nearest_row_point [expr {$x / $count}] [expr {$y / $count}] [$buffer_master getWidth]] x y
  set feed [[$driver findITerm A] getNet]
  lassign [hang_sinks $moved $registers "input_clock_buffer_$index" $x $y $feed $input_target 6.0 $core_mux] \
    arrival levels stages
  puts [format "cts: %d input registers of %s at %.1f ps, fed %d levels above it, %d buffers in series" \
    [llength $registers] [$driver getName] $arrival $levels $stages]

  # Remove a buffer that lost all its loads
  set driver_net [[output_of $driver] getNet]
  if {[llength [$driver_net getITerms]] == 1} {
    set leaves [lsearch -all -inline -not -index 0 $leaves $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $driver_net
  }
  incr index
}

# Clock each staging SRAM ahead of its writers
# The SRAM's hold time is 50 ps, so its clock leads the median of the registers that write it by as much,
# which also gives its read paths that much more setup slack. A buffer beside the clock pin is fed from
# above the nearest ungated leaf, as high as that lead needs.
set sram_lead 50.0
set sram_writers {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm clk]
  set data_pins [get_pins -of_objects [sta::db_inst_to_sta [$pin getInst]] \
    -filter "direction == input && name != clk"]
  set writers {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend writers $start
    }
  }
  lappend sram_writers $name $writers
  set writer_arrivals [lsort -real [lmap writer $writers { get_property $writer arrival_max_rise }]]
  set writer_median [lindex $writer_arrivals [expr {[llength $writer_arrivals] / 2}]]
  lassign [nearest_row_point {*}[pin_centre $pin] [$buffer_master getWidth]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set feed [[[lindex $best 1] findITerm A] getNet]
  set target [expr {$writer_median - $sram_lead}]
  lassign [hang_sinks [list $pin] [list $pin] "sram_clock_buffer_$index" $x $y $feed $target 8.0 $core_mux] \
    arrival levels stages
  puts [format "cts: %s at %.1f ps, %.1f ps before the median of its %d writers, fed %d levels above %s,\
    %d buffers in series" $name $arrival [expr {$writer_median - $arrival}] [llength $writers] $levels \
    [[lindex $best 1] getName] $stages]
  incr index
}

# Move clock leaves off the SRAM clock buffers' rails and the row ends beside the SRAMs
# A leaf that shares a rail with a staging SRAM's clock buffer adds its current to that buffer's strap vias.
# Release 2.0's worst functional VDD cell in sign-off was a leaf at a row end beside the south SRAM.
source $::env(DESIGN_HOME)/flow/common/clock_leaf_rails.tcl
keep_leaves_off_rails
global_connect
detailed_placement
estimate_parasitics -placement

# proc partition_pin_mean: mean arrival at the four partition clock pins
proc partition_pin_mean {} {
  set arrivals {}
  foreach entry $::partition_clock_pins {
    lappend arrivals [get_property [get_pins "[lindex $entry 0]/clk"] arrival_max_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Balance the core tree against the partitions
# A partition's flops are clocked its own insertion after its clock pin. Buffers go in at the root of
# whichever side is early, one at a time, and the last root buffer is swapped for a faster one while the
# core flops stay within the allowed shortfall.
#
# The core flops may end up to 15 ps before the partitions' flops. Skew across the hierarchy is the latest
# flop or SRAM clock pin less the earliest, and must stay within 100 ps. At SS the latest is a partition
# flop, 19 ps after the partitions' mean (300.2 against 281.1 ps in the partition's own report), and the
# earliest is a staging SRAM, clocked about 50 ps before the core flops' mean. Routing and extraction
# added 11 ps to this stage's estimate of that skew in release 1.0.1 (53.3 ps flat against 42.7 ps here).
# That leaves 100 - 19 - 50 - 11 = 20 ps, of which 5 ps are kept for the spread of the core flops' mean
# between builds.
set shortfall 15.0
set partition_insertion $::env(PART_CLOCK_MEAN_PS)
for {set step 0} {$step < 12} {incr step} {
  set core_mean [core_flop_mean]
  set partition_mean [expr {[partition_pin_mean] + $partition_insertion}]
  set difference [expr {$partition_mean - $core_mean}]
  puts [format "cts: core flop mean %.1f ps, partition flop mean %.1f ps (pins %.1f + %.1f), difference %.1f ps" \
    $core_mean $partition_mean [partition_pin_mean] $partition_insertion $difference]
  if {$difference >= -15.0 && $difference <= $shortfall} {
    break
  }
  if {$difference > 0} {
    lassign [pin_centre [$core_mux findITerm Y]] x y
    set buffer [add_buffer $core_root "core_clock_delay_$step" [expr {$x - round(1.5 * $dbu)}] $y BUFx12_ASAP7_75t_R]
    foreach master {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL} {
      set kept [$buffer getMaster]
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      if {[partition_pin_mean] + $partition_insertion - [core_flop_mean] > $shortfall} {
        $buffer swapMaster $kept
        break
      }
    }
  } else {
    set part 0
    foreach net $::trunk_roots {
      lassign [pin_centre [[driver_of $net] findITerm Y]] x y
      add_buffer $net "partition_clock_delay_${part}_$step" $x [expr {$y + round(0.5 * $dbu)}] BUFx12_ASAP7_75t_R
      incr part
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Balance the pixel tree against the core tree
# In shift both trees run on scan_clk_top, so the pixel flops and the core flops are one group, and the
# output FIFO's pointers cross between them. The pixel tree is far smaller and clocked about 300 ps
# earlier, which broke hold on those paths and at the pixel tree's scan output, so its root is delayed
# until its flops' mean arrival is within 15 ps of the core flops'.
set pixel_mux [$block findInst {u_clock_reset.u_pixel_clock_mux.u_mux}]
if {$pixel_mux eq "NULL"} {
  error "cts: no pixel clock multiplexer"
}
set pixel_root [[$pixel_mux findITerm Y] getNet]
for {set step 0} {$step < 20} {incr step} {
  set arrivals [lmap pin [all_registers -clock pix_clk -clock_pins] { get_property $pin arrival_max_rise }]
  set pixel_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set difference [expr {[core_flop_mean] - $pixel_mean}]
  puts [format "cts: pixel flop mean %.1f ps, %.1f ps before the core flops" $pixel_mean $difference]
  if {$difference <= 15.0} {
    break
  }
  lassign [pin_centre [$pixel_mux findITerm Y]] x y
  add_buffer $pixel_root "pixel_clock_delay_$step" [expr {$x + round(1.5 * $dbu)}] $y BUFx12_ASAP7_75t_R
  detailed_placement
  estimate_parasitics -placement
}

# Report the early sinks
set core_mean [core_flop_mean]
set offsets [lmap iterm [dict keys $input_registers] { expr {$core_mean - [mean_arrival [list $iterm]]} }]
if {[llength $offsets]} {
  puts [format "cts: input registers %.1f to %.1f ps before the core flops' mean of %.1f ps" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $core_mean]
}
foreach {name writers} $sram_writers {
  set arrivals [lsort -real [lmap writer $writers { get_property $writer arrival_max_rise }]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
  puts [format "cts: %s %.1f ps before its writers' median" $name [expr {$median - $arrival}]]
}

# Read the constraints again for the port budgets
# The budgets count from the register nearest the mean clock arrival, which the moves above shifted.
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the test controls
# The functional constraints hold test_mode and scan_en low, which hides the scan paths from QN to SI.
# Freed, their hold is repaired at the full clock rate, which covers the slower shift mode too.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# Time the partition scan inputs as in shift
# In shift each partition's scan inputs count from the clock at its own lockups, which the trunk reaches
# about 280 ps before the core flops' mean arrival that the functional constraints count them from. Their
# hold is repaired against the lockups' clock, as the shift mode checks it.
foreach part {0 1 2 3} {
  set lockup_clock [get_pins "u_scan_lockup${part}.g_bit\\\[0\\\].u_latch/CLK"]
  set_input_delay -clock clk -reference_pin $lockup_clock -min 0 [get_ports "scan_in_p${part}\\\[*\\\]"]
}
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair long nets, then setup and hold at both corners
source $::env(DESIGN_HOME)/flow/common/scan_reorder.tcl
set_dont_touch [get_nets [lmap net $::stem_nets { $net getName }]]
repair_design
repair_timing_helper
detailed_placement

# proc pad_pin: a chain of BUFx4 in front of an input pin, at the given place
proc pad_pin {pin count name x y} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  $pin disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_$stage"]
    set pad_net [odb::dbNet_create $block "${name}_${stage}_net"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    set net $pad_net
    lappend ::pad_buffers $buffer
  }
  $pin connect $net
}
set ::pad_buffers {}

# Pad the output FIFO's synchronizer inputs
# In shift both of the top's trees run on scan_clk_top, so these direct flop-to-flop paths carry the
# skew between the core and pixel trees. The pixel root is balanced at SS, and at FF the two trees then
# differed by 56 ps, which broke hold by up to 17 ps. Three BUFx4 add about 45 ps at FF. In the
# functional modes these are asynchronous crossings bounded by the constraints' maximum delay.
set padded 0
foreach inst [$block getInsts] {
  if {[regexp {^u_output_merge\.u_fifo\..*_sync\.stage1} [$inst getName]]} {
    pad_pin [$inst findITerm D] 3 "sync_pad_$padded" {*}[$inst getLocation]
    incr padded
  }
}
puts "cts: $padded synchronizer inputs padded"

global_connect
detailed_placement

# Keep the padding
# The repair after global routing would take the padding out again to gain setup in the functional modes.
set_dont_touch [get_cells [lmap buffer $::pad_buffers { $buffer getName }]]

# Move leaves that the repairs' legalization pushed onto a protected rail
keep_leaves_off_rails
global_connect
detailed_placement

# Report after repair
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
