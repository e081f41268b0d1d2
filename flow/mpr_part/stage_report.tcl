# Stage timing and clock report

set corner $::env(CORNER_NAME)

# Read one corner and the stage's database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# proc annotate: give the timer the stage's wires
proc annotate {} {
  switch $::env(PARASITICS) {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    extracted {
      if {![file exists $::env(SPEF_FILE)]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(SPEF_FILE)
      }
      read_spef $::env(SPEF_FILE)
    }
    default {
      error "report: unknown parasitics $::env(PARASITICS)"
    }
  }
}

# Read the constraints behind the tree
# The port budgets count from the mean clock arrival, so the wires are annotated before the constraints
# are read, and again after them because set_load changes the port nets.
set ::clock_tree_built 1
annotate
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
annotate
puts "report: $corner corner, $::env(PARASITICS) parasitics, [file tail $::env(DB_FILE)]"

# Summarize slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "slack: %s setup wns %.1f ps tns %.1f ps" $corner $setup_wns $setup_tns]
puts [format "slack: %s hold wns %.1f ps tns %.1f ps" $corner $hold_wns $hold_tns]

# Measure the tree at the flop and bank clock pins
# Only registers on clk are taken, since the spare flops have their clock pins tied low.
set block [ord::get_db_block]
set flop_arrivals {}
set bank_arrivals {}
set slews {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max_rise]]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_arrivals [list [get_full_name $pin] $arrival]
  } else {
    lappend flop_arrivals $arrival
  }
}
set all_arrivals [concat $flop_arrivals [lmap entry $bank_arrivals { lindex $entry 1 }]]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set insertion [tcl::mathfunc::max {*}$all_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
puts [format "clock: %s insertion %.1f ps, earliest %.1f ps, spread %.1f ps over %d flop and %d bank clock pins" \
  $corner $insertion $earliest [expr {$insertion - $earliest}] [llength $flop_arrivals] [llength $bank_arrivals]]
puts [format "clock: %s flop mean %.1f ps, flop spread %.1f to %.1f ps" $corner $flop_mean \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]

# Measure the flop mean from the tree's root
# The constraints drive the clk port from a BUFx4, which takes about 16 ps and a slow edge at SS. The
# top drives the pin from its own tree, so it balances its core flops against the mean counted from the
# root buffer's input instead, as flat timing of both levels sees it.
set root_arrivals {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
}
if {![llength $root_arrivals]} {
  error "report: the clk net has no input pin"
}
set root_arrival [expr {[tcl::mathop::+ {*}$root_arrivals] / [llength $root_arrivals]}]
puts [format "clock: %s flop mean from the root %.1f ps, the root's input at %.1f ps" $corner \
  [expr {$flop_mean - $root_arrival}] $root_arrival]

foreach entry $bank_arrivals {
  lassign $entry name arrival
  puts [format "clock: %s bank %s at %.1f ps (%+.1f from the flop mean)" $corner $name $arrival \
    [expr {$arrival - $flop_mean}]]
}
set slews [lsort -real -decreasing -index 1 $slews]
puts [format "clock: %s worst clock pin slew %.1f ps at %s" $corner [lindex $slews 0 1] [lindex $slews 0 0]]
foreach entry [lrange $slews 1 4] {
  puts [format "clock: %s next clock pin slew %.1f ps at %s" $corner [lindex $entry 1] [lindex $entry 0]]
}

# Report the tree as the timer sees it
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# List the worst paths
puts "== setup endpoints"
report_checks -path_delay max -group_path_count 20 -format end -digits 1
puts "== worst setup path"
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
puts "== hold endpoints"
report_checks -path_delay min -group_path_count 20 -format end -digits 1
puts "== worst hold path"
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1

# Check slew, capacitance and fanout
puts "== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

# Measure the flop means again as the top drives the clock pin
# The top's trunk ends in an SLVT BUFx12 at the clk pin, whose sharper edge brings the flops about 9 ps
# earlier at SS than the constraints' BUFx4 does. Flat timing of both levels sees them so, and the top's
# ECO takes these means for the engine's mean clock arrival. The report above is done, so the driver
# changes only now.
set_driving_cell -lib_cell BUFx12_ASAP7_75t_SL -pin Y [get_ports clk]
set late 0.0
set early 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
}
set root_late 0.0
set root_early 0.0
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set root_late [expr {$root_late + [get_property $pin arrival_max_rise] / [llength $root_arrivals]}]
    set root_early [expr {$root_early + [get_property $pin arrival_min_rise] / [llength $root_arrivals]}]
  }
}
puts [format "clock: %s flop mean from the root as the top drives clk, late %.1f ps, early %.1f ps" $corner \
  [expr {$late / $count - $root_late}] [expr {$early / $count - $root_early}]]
