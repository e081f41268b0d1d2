# Metal-only ECO summary

source flow/mpr_top_meco/common.tcl

# Read the final database, the start's cells and the changes
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set changes [read_changes $::env(CHANGES_FILE)]
set handle [open $::env(START_CELLS)]
set start [dict create]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "meco: start cell list $::env(START_CELLS) cannot be read: $line"
  }
  dict set start [lindex $fields 0] [lrange $fields 1 end]
}
close $handle

# Compare every cell with the start
set added {}
set removed {}
set moved {}
set resized {}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] master x y orient status
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend moved $name
  }
}
dict for {name record} $start {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}
foreach label {added removed moved resized} {
  set names [set $label]
  puts "meco: cells $label [llength $names][expr {[llength $names] ? " ([lrange $names 0 4])" : ""}]"
}

# Count the spare cells
set used [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind eq ""} {
    continue
  }
  if {[spare_used $inst]} {
    dict incr used $kind
  } else {
    dict incr free $kind
  }
}
set used_total [tcl::mathop::+ 0 {*}[dict values $used]]
set free_total [tcl::mathop::+ 0 {*}[dict values $free]]
puts "meco: spare cells used $used_total, left $free_total"
foreach kind [lsort [dict keys [dict merge $used $free]]] {
  puts [format "meco: spare %-6s used %2d, left %2d" $kind [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}] \
    [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]]
}
set recorded [llength [changes_of $changes spare]]
if {$recorded != $used_total} {
  puts "meco: FAIL spares: $used_total spare cells are connected, the change record names $recorded"
  exit 1
}

# Count the rerouted nets
set nets [changes_of $changes net]
set new 0
foreach change $changes {
  if {[lindex $change 0] eq "net" && [lindex $change 2] eq "new"} {
    incr new
  }
}
puts "meco: nets rerouted [llength $nets], $new of them new"
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
  puts "meco: FAIL cells: the layout below the wires changed"
  exit 1
}
puts "meco: PASS, only wires and spare connections changed"
