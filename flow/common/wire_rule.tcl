# Wire rule before global route

# Estimate the placed wires
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set dbu [$block getDbUnitsPerMicron]
set max_length [expr {round($::env(WIRE_RULE_MAX_LENGTH) * $dbu)}]

# Find the nets that must cross an SRAM the long way
# No repeater can stand on an SRAM, so the rule put the repeaters of a net that crosses one longer than
# the rule in the strip beside it. The south staging SRAM's write data, which runs from above the stack,
# took 256 wires down the west strip so, where the fill bus and both SRAMs' read data already meet. Such
# nets are kept from the rule and cross the SRAM on the layers above it. The crosstalk check holds them
# to its bound after routing, as it does every net, and the ECO upsizes their drivers where needed.
set srams {}
foreach cell [get_cells -quiet -filter "is_memory == 1" *] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach sram $srams {
    lassign $sram sx0 sy0 sx1 sy1
    if {($y0 < $sy0 && $y1 > $sy1 && $x0 < $sx1 && $x1 > $sx0 && $sy1 - $sy0 > $max_length) \
        || ($x0 < $sx0 && $x1 > $sx1 && $y0 < $sy1 && $y1 > $sy0 && $sx1 - $sx0 > $max_length)} {
      lappend crossing [$net getName]
      break
    }
  }
}
puts "wire_rule: [llength $crossing] nets cross an SRAM that is longer than the rule"
if {[llength $crossing]} {
  set_dont_touch [get_nets $crossing]
}

# Buffer wires longer than the rule
# The repair cuts only wires that are not yet routed, so the rule runs before the first global route.
puts "wire_rule: repeaters at most $::env(WIRE_RULE_MAX_LENGTH) um apart"
repair_design -max_wire_length $::env(WIRE_RULE_MAX_LENGTH)
if {[llength $crossing]} {
  unset_dont_touch [get_nets $crossing]
}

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
