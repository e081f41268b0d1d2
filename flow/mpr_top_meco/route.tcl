# Metal-only ECO routing

source flow/common/coupling_repair.tcl
source flow/mpr_top_meco/common.tcl
set output_dir $::env(OUTPUT_DIR)

# proc wire_signature: length and element count of a net's wire
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire getLength] [$wire count]]
}

# Read the database and the changes
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set changes [read_changes $::env(CHANGES_FILE)]
set changed [changes_of $changes net]

# Choose the nets to route and their spacing
# The first route gives every changed net double spacing, unless it has a rule already. A crosstalk round
# takes the listed changed nets one step wider. Where an unchanged net is listed, only a changed wire can
# have come next to it, so every changed net takes the step.
if {[info exists ::env(COUPLING_LIST)]} {
  set plain [lmap name $changed {string map {\\ {}} $name}]
  set own {}
  set others 0
  foreach entry [read_coupling_list $::env(COUPLING_LIST)] {
    set index [lsearch -exact $plain [string map {\\ {}} [dict get $entry net]]]
    if {$index < 0} {
      incr others
    } else {
      lappend own [lindex $changed $index]
    }
  }
  puts "meco: crosstalk: [llength $own] changed and $others unchanged nets over the bound"
  set routed [space_nets [expr {$others ? $changed : $own}] meco]
  if {$routed eq {}} {
    puts "meco: FAIL crosstalk: the listed nets have the widest spacing already"
    exit 1
  }
} else {
  set rule [coupling_spacing_rule [lindex $::env(COUPLING_SPACINGS) 0]]
  set routed {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      assign_ndr -ndr $rule -net $name
    }
    lappend routed $net
  }
  puts "meco: route: [llength $routed] changed nets, each with $rule or a wider rule"
}
set routed_names [dict create]
foreach net $routed {
  dict set routed_names [$net getName] 1
}

# Record the wires of every other net
set others [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed_names [$net getName]]} {
    dict set others [$net getName] [wire_signature $net]
  }
}

# Route the nets globally again
global_route -start_incremental
foreach net $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route them in detail around the other nets
# The detailed router may move a neighbour to make way, also one with dont_touch or a FIXED wire. Every
# other net is made special for the route, so that its wire stays as an obstacle, and is made plain again
# afterwards.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed_names [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $output_dir/route_drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
  -top_routing_layer $::env(TOP_LAYER) -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}

# Check the other wires, the rules and the antennas
set moved {}
dict for {name signature} $others {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    lappend moved $name
  }
}
set violations 0
if {[file exists $output_dir/route_drc.rpt]} {
  set report [open $output_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set antennas [check_antennas]
puts "meco: route: [llength $routed] nets routed, $violations router violations, $antennas antenna violations,\
  [llength $moved] other nets changed their wires"
if {[llength $moved]} {
  puts "meco: FAIL route: the wires of [lrange $moved 0 9] changed"
  exit 1
}
if {$violations || $antennas} {
  puts "meco: FAIL route: the changed nets are not routed clean"
  exit 1
}

# Extract and save the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output_dir/route.spef
write_def $output_dir/route.def
write_db $output_dir/route.odb
