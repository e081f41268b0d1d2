# Wire rule before global route

# Estimate the placed wires
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# Buffer wires longer than the rule
# The repair cuts only wires that are not yet routed, so the rule runs before the first global route.
puts "wire_rule: repeaters at most $::env(WIRE_RULE_MAX_LENGTH) um apart"
repair_design -max_wire_length $::env(WIRE_RULE_MAX_LENGTH)

# Legalize the new repeaters
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
puts "wire_rule: [expr {[llength [$block getInsts]] - $before}] cells added"

# Set the router's layer adjustments
# ROUTE_LAYER_ADJUSTMENTS holds pairs of a layer range and the share of its tracks kept back.
if {[env_var_exists_and_non_empty ROUTE_LAYER_ADJUSTMENTS]} {
  foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
    puts "wire_rule: $layers keep back [expr {round($adjustment * 100)}]% of their tracks"
  }
}
