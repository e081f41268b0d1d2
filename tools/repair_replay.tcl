# Replay of the repair after global route

foreach file [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $::env(DB_FILE) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    puts "replay: FAIL, input $file is missing"
    exit 1
  }
}

# Read both corners and the clock tree stage's database, as the route stage does
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# proc limits_broken: the count of slew, capacitance and fanout limits broken
proc limits_broken {} {
  format "slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

# Route globally with the stage's settings
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route {*}$::env(ROUTE_ARGS)
estimate_parasitics -global_routing
set before_limits [limits_broken]

# Set the cures of nets into and over blocks as asked
# Without the sign-off aim, the repair still gives sharper edges to resets, inputs of blocks and wires over
# hardened blocks, which no limit of the specification asks for. The setting is kept in the database, and
# the flow turns it off, so both replays set it.
set_signoff_parts -noise_cures $::env(CURES)

# Repair slew, load and fanout, and count what it adds
set before [llength [get_cells *]]
repair_design
set added [expr {[llength [get_cells *]] - $before}]
estimate_parasitics -global_routing
set after_limits [limits_broken]

# Report the replay
set_propagated_clock [all_clocks]
set tns [format "setup TNS %.0f ps, hold TNS %.0f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "replay: cures %s, %d cells added, limits broken before (%s) and after (%s), %s" \
  [expr {$::env(CURES) ? "on" : "off"}] $added $before_limits $after_limits $tns]
