# Top ECO on the routed database

source flow/common/coupling_repair.tcl
source flow/common/eco_route.tcl
set output_dir $::env(OUTPUT_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)

# Read both corners and the routed top
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco_start.spef

# Read the parasitics and then the constraints behind the tree
# The port budgets count from the mean clock arrival, so the parasitics are read first, as flat timing and
# the sign-off read them. The test controls are freed as in the clock tree stage, so that the scan paths
# are checked for hold at the functional clock rate, which covers the slower shift.
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en}]

# Time the partition scan inputs as in shift
# The clock tree stage does the same: in shift these inputs count from the clock at the partition's lockups.
foreach part {0 1 2 3} {
  set lockup_clock [get_pins "u_scan_lockup${part}.g_bit\\\[0\\\].u_latch/CLK"]
  set_input_delay -clock clk -reference_pin $lockup_clock -min 0 [get_ports "scan_in_p${part}\\\[*\\\]"]
}

# Derive the port margins from the trees
# The port budgets count from the mean clock arrival over every register of the engine, and flat timing
# takes a partition flop near that mean as the ports' reference pin. This session reads the partitions
# as views, so its reference is a top register near the top's own mean. At each corner D is this
# session's reference less the engine's mean, both midway between early and late. Flat timing's reference
# leaves the top's tree at the root and runs on through a trunk and a partition tree, whose early and late
# arrivals lie further apart, and S is half of that extra spread. An input's path starts at the reference,
# and the timer gives it no common path credit in either reading. An output's path starts at a top
# register, which shares the core tree with this session's reference down to some buffer but only the
# root with flat timing's, and C is the most common path credit that an output path loses so. Flat timing
# then reads input hold D + S worse than this session, input setup S - D, output setup D + S + C and
# output hold S - D + C.

# proc clock_arrival: early and late arrival of clk's rising edge at a pin at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "eco: no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  list $early $late
}

# proc clock_path: names of the pins from a clock pin back to the clock port, the pin first
proc clock_path {pin} {
  set path [list [get_full_name $pin]]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $path
    }
    set input ""
    foreach candidate [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[sta::is_clock $candidate]} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return $path
    }
    lappend path [get_full_name $driver] [get_full_name $input]
    set pin $input
  }
  error "eco: the clock path of [lindex $path 0] does not end"
}

# proc credit: late less early arrival where two clock paths part, which the timer gives back
proc credit {path other corner} {
  foreach name $path {
    if {$name in $other} {
      lassign [clock_arrival [get_pins $name] $corner] early late
      return [expr {$late - $early}]
    }
  }
  error "eco: the clock paths of [lindex $path 0] and [lindex $other 0] do not meet"
}

# proc report_line: the last group that a pattern picks from a line of the partition's stage report
proc report_line {file pattern} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set match [regexp -line -inline "^$pattern" $text]
  if {![llength $match]} {
    error "eco: no line '$pattern' in $file"
  }
  lindex $match end
}

# Find the reference pin and the partitions' clock pins
set reference [lindex [at_mean_arrival clk] end]
set partition_pins {}
foreach cell [get_cells -filter "is_macro == 1 && is_memory == 0" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend partition_pins $pin
    }
  }
}

# Find the registers that launch each AXI and command output
# The constraints name the ports of each interface.
set core_outputs [concat $axi_outputs $command_outputs]
set launches {}
foreach port $core_outputs {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      dict lappend launches [get_full_name $port] [get_full_name $start]
    }
  }
}
set launch_pins [lsort -unique [concat {*}[dict values $launches]]]

# Count the registers that the means take
set top_registers 0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
    incr top_registers
  }
}
set partition_flops [report_line $::env(PART_SLOW_REPORT) {clock: slow insertion .* over (\d+) flop}]
puts [format "eco: reference %s, %d top registers, %d partitions of %d flops, %d output registers" \
  [get_full_name $reference] $top_registers [llength $partition_pins] $partition_flops [llength $launch_pins]]

# proc take_margins: raise the margins to what one reading of the ports needs
# The losses give each output's launching registers' lost credit; a negative loss is a gain.
proc take_margins {difference spread losses} {
  global input_hold input_setup output_setup output_hold launches
  set input_hold [expr {max($input_hold, $difference + $spread)}]
  set input_setup [expr {max($input_setup, $spread - $difference)}]
  dict for {port names} $launches {
    set lost [tcl::mathfunc::max {*}[lmap name $names { dict get $losses $name }]]
    dict set output_setup $port [expr {max([dict get $output_setup $port], $difference + $spread + $lost)}]
    dict set output_hold $port [expr {max([dict get $output_hold $port], $spread - $difference + $lost)}]
  }
}

# proc nearest_register: the top register whose midway arrival lies nearest the top's mean at one corner
# The sign-off and flat timing's reading with the partition's view time one corner a session, and take
# that register as the ports' reference.
proc nearest_register {corner} {
  set mean [mean_clock_arrival clk $corner]
  set best {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    lassign [clock_arrival $pin $corner] early late
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {![llength $best] || $gap < [lindex $best 0]} {
      set best [list $gap $pin $early $late]
    }
  }
  lrange $best 1 3
}

# Work out D, S and C at each corner
# Flat timing's reference is a partition flop near the engine's mean. The reading with the partition's
# view, as the sign-off makes it, has a top register of its own, which this session can miss by a few
# picoseconds because it weighs both corners, so D, S and C are also taken against that one.
set reference_path [clock_path $reference]
set partition_paths [lmap pin $partition_pins { clock_path $pin }]
set launch_paths [dict create]
foreach name $launch_pins {
  dict set launch_paths $name [clock_path [get_pins $name]]
}
set input_hold 0.0
set input_setup 0.0
set output_setup {}
set output_hold {}
foreach port [dict keys $launches] {
  dict set output_setup $port 0.0
  dict set output_hold $port 0.0
}
foreach corner {slow fast} {
  set report $::env(PART_[string toupper $corner]_REPORT)
  set pattern "clock: $corner flop mean from the root as the top drives clk, late (\[0-9.\]+) ps, early"
  set inside_late [report_line $report $pattern]
  set inside_early [report_line $report "$pattern (\[0-9.\]+) ps"]
  set pin_early 0.0
  set pin_late 0.0
  foreach pin $partition_pins {
    lassign [clock_arrival $pin $corner] early late
    set pin_early [expr {$pin_early + $early / [llength $partition_pins]}]
    set pin_late [expr {$pin_late + $late / [llength $partition_pins]}]
  }
  set flop_early [expr {$pin_early + $inside_early}]
  set flop_late [expr {$pin_late + $inside_late}]
  set partition_total [expr {[llength $partition_pins] * $partition_flops}]
  set top_mean [mean_clock_arrival clk $corner]
  set engine_mean [expr {($top_registers * $top_mean + $partition_total * ($flop_early + $flop_late) / 2) \
    / ($top_registers + $partition_total)}]
  lassign [clock_arrival $reference $corner] early late
  set difference [expr {($early + $late) / 2 - $engine_mean}]
  set spread [expr {(($flop_late - $flop_early) - ($late - $early)) / 2}]
  set losses {}
  dict for {name path} $launch_paths {
    set loss 0.0
    foreach partition_path $partition_paths {
      set loss [expr {max($loss, [credit $path $reference_path $corner] - [credit $path $partition_path $corner])}]
    }
    dict set losses $name $loss
  }
  puts [format "eco: %s flat, top mean %.1f ps, partition flops %.1f to %.1f ps, engine mean %.1f ps,\
    reference %.1f to %.1f ps, D %+.1f ps, S %+.1f ps, C up to %.1f ps" $corner $top_mean $flop_early $flop_late \
    $engine_mean $early $late $difference $spread [tcl::mathfunc::max 0.0 {*}[dict values $losses]]]
  take_margins $difference $spread $losses

  # Take the sign-off's reference at this corner
  lassign [nearest_register $corner] own own_early own_late
  set own_path [clock_path $own]
  set difference [expr {($early + $late - $own_early - $own_late) / 2}]
  set spread [expr {(($own_late - $own_early) - ($late - $early)) / 2}]
  set losses {}
  dict for {name path} $launch_paths {
    dict set losses $name [expr {[credit $path $reference_path $corner] - [credit $path $own_path $corner]}]
  }
  puts [format "eco: %s with the views, reference %s %.1f to %.1f ps, D %+.1f ps, S %+.1f ps, C up to %.1f ps" \
    $corner [get_full_name $own] $own_early $own_late $difference $spread [tcl::mathfunc::max {*}[dict values $losses]]]
  take_margins $difference $spread $losses
}
puts [format "eco: port margins, inputs %.1f ps for hold and %.1f ps for setup, outputs %.1f to %.1f ps for setup\
  and %.1f to %.1f ps for hold" $input_hold $input_setup [tcl::mathfunc::min {*}[dict values $output_setup]] \
  [tcl::mathfunc::max {*}[dict values $output_setup]] [tcl::mathfunc::min {*}[dict values $output_hold]] \
  [tcl::mathfunc::max {*}[dict values $output_hold]]]

# Take the AXI and command ports early and late by the margins
# The budgets are the specification's, as in the constraints.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min [expr {-$input_hold}] [concat $axi_inputs $command_inputs]
set_input_delay {*}$outside -max [expr {425 + $input_setup}] $axi_inputs
set_input_delay {*}$outside -max [expr {380 + $input_setup}] $command_inputs
foreach ports [list $axi_outputs $command_outputs] budget {425 380} {
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $output_setup $name]} {
      set_output_delay {*}$outside -max [expr {$budget + [dict get $output_setup $name]}] $port
      set_output_delay {*}$outside -min [expr {-[dict get $output_hold $name]}] $port
    }
  }
}

# Find the inputs that meet logic with no buffer between
# Setup repair in placement can hang a load on an input port's own net beside the port's kept buffer
# (m_axi_arready, on one layout), and the sign-off fails a switching port with no buffer or pad between.
# The first round gives such loads a buffer of the port buffer's own cell.
set bare_loads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      set buffer $master
    } elseif {![regexp {^INV} [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {$buffer ne "" && [llength $loads]} {
    dict set bare_loads [$bterm getName] [list $buffer $loads]
  }
}
puts "eco: [dict size $bare_loads] input ports meet logic beside their buffer"

# proc report_slack: worst setup and hold at each corner
proc report_slack {label} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "eco: %s %s setup wns %.1f ps, hold wns %.1f ps" $label $corner $setup $hold]
  }
}
report_slack start

# Decide whether anything needs repair
# COUPLING_LIST holds the nets that the crosstalk check found over its bound on these wires.
set coupling_nets [llength [read_coupling_list $::env(COUPLING_LIST)]]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$coupling_nets == 0 && ![dict size $bare_loads] && $setup_wns >= $setup_margin && $hold_wns >= $hold_margin} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet margins of %s and %s ps, no net over the crosstalk\
    bound, database unchanged" $setup_wns $hold_wns $setup_margin $hold_margin]
  write_db $output_dir/5_route.odb
  exit
}
set start_masters [record_masters]
remove_fillers
global_route -start_incremental

# Buffer the loads on the inputs' own nets
set index 0
dict for {port entry} $bare_loads {
  lassign $entry master loads
  set pins [lmap iterm $loads {
    get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]] -filter "name == [[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell [$master getName] -load_pins $pins -buffer_name port_buffer_$index \
    -net_name port_buffer_net_$index
  puts "eco: $port buffered before [llength $loads] loads"
  incr index
}

# Mend the nets over the crosstalk bound
set spaced [space_nets [repair_coupling $::env(COUPLING_LIST) eco] eco]

# Repair timing behind the new drivers
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
if {$hold_wns < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {max(0, $setup_margin)}]
}
if {$setup_wns < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}

# Legalize and route the changes
route_changes $start_masters $spaced M7 $output_dir/eco_drc.rpt $::env(FILL_CELLS) eco

# Report the result on fresh wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/eco_end.spef
}
report_slack end
write_db $output_dir/5_route.odb
