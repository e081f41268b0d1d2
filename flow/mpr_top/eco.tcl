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

# Read the constraints behind the tree
# The test controls are freed as in the clock tree stage, so that the scan paths are checked for hold
# at the functional clock rate, which covers the slower shift.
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

# Take the functional ports 15 ps early for hold and late for setup
# The port budgets count from the mean clock arrival over every register of the engine, as flat timing
# sees it, where the reference is a partition flop on a clock path apart from the top's. This session
# sees only the top's registers. The command inputs met hold here and missed it by 9.2 ps at FF in flat
# timing, and m_axi_araddr[38] met setup here and missed it by 6.4 ps at SS.
set functional_inputs [get_ports {s_cmd_tdata[*] s_cmd_tvalid s_cmd_tlast m_axi_arready m_axi_rvalid \
  m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set_input_delay {*}[at_mean_arrival clk] -min -15 $functional_inputs
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] \
  m_axi_arid[*] m_axi_rready}]
set_output_delay {*}[at_mean_arrival clk] -max [expr {425 + 15}] $axi_outputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {380 + 15}] [get_ports s_cmd_tready]
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/eco_start.spef
}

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
if {$coupling_nets == 0 && $setup_wns >= $setup_margin && $hold_wns >= $hold_margin} {
  puts [format "eco: setup %.1f ps and hold %.1f ps meet margins of %s and %s ps, no net over the crosstalk\
    bound, database unchanged" $setup_wns $hold_wns $setup_margin $hold_margin]
  write_db $output_dir/5_route.odb
  exit
}
set start_masters [record_masters]
remove_fillers
global_route -start_incremental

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
