# Synthesis script for gatesyn

set top $::env(SYNTH_TOP)
set output_dir $::env(SYNTH_OUTPUT)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
puts "synth: $top into $output_dir"
file mkdir $output_dir

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner
# The kit's cells come first because the first file sets the units (ps and fF) that the SDC uses.
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for wire estimates
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Bar unusable cells
# DFFHQx4 has no scan twin, and the scan script swaps only rising-edge flops with QN.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep registers as written
# Registers pair by name and polarity with the RTL, so the sign-off checks of the netlist can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks of wide enables
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)

# Read the design
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)

# Read the constraints
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Build
synthesize -stages $output_dir/stages

# Keep the clock gating and register hints for the equivalence check
write_hints $output_dir/hints

# Write the netlist and reports
write_netlist $output_dir/$top.v
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $output_dir/paths.rpt
report_wns > $output_dir/wns.rpt
report_tns > $output_dir/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.rpt
puts "synth: done"
