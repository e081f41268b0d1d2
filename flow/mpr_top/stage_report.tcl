# Top stage timing and clock report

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

# Measure the core tree
# A partition's flops are clocked its own insertion after its clock pin, which the partition's report
# gives, so their estimate here adds that figure to the pin's arrival.
set partition_insertion $::env(PART_CLOCK_MEAN_PS)
set flop_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  switch -glob $cell {
    SDF* {
      lappend flop_arrivals $arrival
    }
    mpr_part - mprp_part {
      puts [format "clock: %s partition pin %s at %.1f ps, its flops about %.1f ps" $corner [get_full_name $pin] \
        $arrival [expr {$arrival + $partition_insertion}]]
    }
    default {
      puts [format "clock: %s macro pin %s at %.1f ps" $corner [get_full_name $pin] $arrival]
    }
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "clock: %s core flop mean %.1f ps, spread %.1f to %.1f ps over %d flops" $corner $flop_mean \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] [llength $flop_arrivals]]

# Measure the pixel tree
set pixel_arrivals [lmap pin [all_registers -clock pix_clk -clock_pins] { get_property $pin arrival_max_rise }]
puts [format "clock: %s pixel flop spread %.1f to %.1f ps over %d flops" $corner \
  [tcl::mathfunc::min {*}$pixel_arrivals] [tcl::mathfunc::max {*}$pixel_arrivals] [llength $pixel_arrivals]]

# Report the tree as the timer sees it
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
