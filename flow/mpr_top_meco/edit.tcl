# Metal-only ECO edits

source flow/mpr_top_meco/common.tcl
set output_dir $::env(OUTPUT_DIR)

# proc fail: stop the stage with the reason
proc fail {reason} {
  puts "meco: FAIL $reason"
  exit 1
}

# proc cell_records: master, location, orientation and status of every instance
proc cell_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set records [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $records
}

# proc pin_nets: net of every signal pin and port
proc pin_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach pin [net_pins $net] {
      dict set nets [pin_key $pin] [$net getName]
    }
  }
  return $nets
}

# proc changed_nets: nets that are new or whose pins differ from the start, as name and kind
proc changed_nets {block start_pins start_names} {
  set changed [dict create]
  set now [pin_nets $block]
  dict for {key name} $now {
    if {![dict exists $start_pins $key] || [dict get $start_pins $key] ne $name} {
      dict set changed $name [expr {[dict exists $start_names $name] ? "pins" : "new"}]
      if {[dict exists $start_pins $key]} {
        dict set changed [dict get $start_pins $key] pins
      }
    }
  }
  dict for {key name} $start_pins {
    if {![dict exists $now $key]} {
      dict set changed $name pins
    }
  }
  foreach name [dict keys $changed] {
    if {[$block findNet $name] eq "NULL"} {
      dict unset changed $name
    }
  }
  return $changed
}

# Read both corners, the start and the constraints
read_corners {slow fast}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the start
set start_cells [cell_records $block]
set start_pins [pin_nets $block]
set start_names [dict create]
foreach net [$block getNets] {
  dict set start_names [$net getName] 1
}
set handle [open $output_dir/start_cells.tsv w]
dict for {name record} $start_cells {
  puts $handle [join [concat [list $name] $record] "\t"]
}
close $handle
puts "meco: start [dict size $start_cells] cells, [dict size $start_names] nets"

# Free the kept cells and nets for the edits
# The spare cells, their tie nets and the scan enable tree are kept from repair, and odb refuses to
# connect them while they are. The marks go back on once the stage has made its connections.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# Make the edits
puts "meco: edits from $::env(EDITS_FILE)"
source $::env(EDITS_FILE)

# Check that no cell was added, removed, moved or resized
set end_cells [cell_records $block]
dict for {name record} $start_cells {
  if {![dict exists $end_cells $name]} {
    fail "cells: the edits removed $name"
  }
  if {[dict get $end_cells $name] ne $record} {
    fail "cells: the edits changed $name from {$record} to {[dict get $end_cells $name]}"
  }
}
dict for {name record} $end_cells {
  if {![dict exists $start_cells $name]} {
    fail "cells: the edits added $name ([lindex $record 0])"
  }
}

# Collect what the edits changed
set changed [changed_nets $block $start_pins $start_names]
set edit_spares {}
foreach inst [$block getInsts] {
  if {[spare_kind $inst] ne "" && [spare_used $inst]} {
    lappend edit_spares $inst
  }
}
puts "meco: edits change [dict size $changed] nets and use [llength $edit_spares] spare cells:\
  [lsort [lmap inst $edit_spares {$inst getName}]]"
if {[dict size $changed] == 0} {
  fail "edits: nothing changed"
}

# Check that no input was left open
set now [pin_nets $block]
dict for {key name} $start_pins {
  if {[dict exists $now $key] || [string match port:* $key]} {
    continue
  }
  if {[[find_pin $block $key] isInputSignal]} {
    fail "edits: $key was left open"
  }
}

# Check the clock of each spare flop
# A spare flop must hang on a leaf of the core tree whose path back to the clock multiplexer passes
# buffers and inverters alone. Behind a clock gate it would miss every edge while the gate is closed.
set clock_root $::env(CLOCK_ROOT)
set flops {}
foreach inst $edit_spares {
  if {[spare_kind $inst] ne "sdfh"} {
    continue
  }
  lappend flops $inst
  set flop [$inst getName]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [regexp {^spare_\d+_tie_[ab]$} [$leaf getName]]} {
    fail "clock: $flop is used but its CLK is not on the core tree"
  }
  set net $leaf
  set stages 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      fail "clock: $flop hangs on [$leaf getName], which is not driven from $clock_root"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell getName] eq $clock_root} {
      break
    }
    if {[string match ICG* $master]} {
      fail "clock: $flop hangs on [$leaf getName] behind clock gate [$cell getName] ($master), so it would\
        miss every edge while that gate is closed"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [incr stages] > 64} {
      fail "clock: $flop hangs on [$leaf getName], whose path to $clock_root passes [$cell getName] ($master)"
    }
    set net [[$cell findITerm A] getNet]
  }
  puts "meco: clock: $flop on leaf [$leaf getName], [incr stages] stages from $clock_root with no clock gate"
}

# Splice each spare flop into a chain
# The flop goes between two chained flops of its own leaf, so that both new links share one clock
# arrival. ASAP7's SDFHx1 has only QN, so the chain's parity changes and its description is traced again.
set links {}
foreach inst $flops {
  set flop [$inst getName]
  set scan_in [$inst findITerm SI]
  if {![regexp {^spare_\d+_tie_[ab]$} [[$scan_in getNet] getName]]} {
    puts "meco: scan: the edits connect $flop/SI, which is left as it is"
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] flop_x flop_y

  # Find the nearest chained pair on the leaf
  set best {}
  foreach iterm [$leaf getITerms] {
    set second [$iterm getInst]
    if {[$second getName] eq $flop || [spare_kind $second] ne "" || [[$iterm getMTerm] getName] ne "CLK"
        || ![string match SDF* [[$second getMaster] getName]]} {
      continue
    }
    set link [[$second findITerm SI] getNet]
    set net $link
    set first NULL
    for {set stage 0} {$net ne "NULL" && $stage < 8} {incr stage} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match SDF* $master]} {
        set first $cell
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$first eq "NULL" || [spare_kind $first] ne "" || [[$first findITerm CLK] getNet] ne $leaf} {
      continue
    }
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    set distance [expr {abs($first_x - $flop_x) + abs($first_y - $flop_y) + abs($second_x - $flop_x)
      + abs($second_y - $flop_y)}]
    set enable [[$second findITerm SE] getNet]
    if {[[$first findITerm SE] getNet] ne $enable} {
      incr distance [expr {1000 * $dbu}]
    }
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $first $second $link $enable]
    }
  }
  if {$best eq {}} {
    fail "scan: no two chained flops hang on [$leaf getName] beside $flop"
  }
  lassign $best distance first second link enable

  # Take the spare flop into the link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block meco_scan_$flop]
    [$inst findITerm QN] connect $output
  }
  $scan_in disconnect
  $scan_in connect $link
  [$second findITerm SI] disconnect
  [$second findITerm SI] connect $output
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $enable
  lappend links [list link $flop/SI [$first getName]] [list link [$second getName]/SI $flop]
  puts "meco: scan: $flop between [string map {\\ {}} [$first getName]] and [string map {\\ {}} [$second getName]],\
    enable [$enable getName]"
}

# Relay long new wires
# Each load that the edits added reaches the net from the nearest pin that the net kept (for a new net,
# its driver). Where the farthest such reach spans more than RELAY_LENGTH_UM, the free spare BUFx4 that
# splits it most evenly, with at most a tenth more wire, takes that load and the added loads that lie
# nearer to it than to the net. This keeps an x1 spare driver under the crosstalk bound and leaves the
# paths of release 1.1 on their own wires. A net that a spare BUFx4 drives is a relay already, and the
# crosstalk estimate gives that cell about 65 um, so it is left to the estimate.
set relay_length $::env(RELAY_LENGTH_UM)
set relays {}
set relay_count 0
set queue [dict keys [changed_nets $block $start_pins $start_names]]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set added {}
  set kept {}
  foreach pin [net_pins $net] {
    set key [pin_key $pin]
    if {$pin ne $driver && (![dict exists $start_pins $key] || [dict get $start_pins $key] ne $name)} {
      lappend added $pin
    } else {
      lappend kept $pin
    }
  }
  if {$added eq {}} {
    continue
  }

  # Find the farthest added load and the loads that go with it
  set reaches [dict create]
  foreach pin $added {
    lassign [pin_point $pin] x y
    set best {}
    foreach anchor $kept {
      lassign [pin_point $anchor] anchor_x anchor_y
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $anchor]
      }
    }
    dict set reaches $pin $best
  }
  set far [lindex [lsort -integer -decreasing -stride 2 -index {1 0} $reaches] 0]
  set anchor [lindex [dict get $reaches $far] 1]
  lassign [pin_point $far] far_x far_y
  set group {}
  foreach pin $added {
    lassign [pin_point $pin] x y
    if {abs($x - $far_x) + abs($y - $far_y) <= [lindex [dict get $reaches $pin] 0]} {
      lappend group $pin
    }
  }
  set length [half_perimeter [concat [list $anchor] $group]]
  if {$length <= $relay_length} {
    continue
  }

  # Leave relays to the crosstalk estimate
  if {![string match *dbBTerm $driver] && [spare_kind [$driver getInst]] eq "buf"} {
    puts [format "meco: relay: the new branch of %s spans %.1f um behind %s, a relay already" $name $length \
      [[$driver getInst] getName]]
    continue
  }

  # Keep buffers out of the clock tree
  # A buffer in a leaf would clock the spare flop later than its neighbours on the chain, so a long
  # clock branch is only reported, and the slew at its flop is timed below.
  if {[$net getSigType] eq "CLOCK"} {
    puts [format "meco: relay: the new branch of clock net %s spans %.1f um and is not relayed" $name $length]
    continue
  }

  # Take the free buffer that splits the reach most evenly
  set buffer NULL
  set split {}
  foreach candidate [free_spares $block buf] {
    set near [half_perimeter [list $anchor [$candidate findITerm A]]]
    set beyond [half_perimeter [concat [list [$candidate findITerm Y]] $group]]
    if {$near + $beyond > 1.1 * $length} {
      continue
    }
    if {$split eq {} || max($near, $beyond) < max([lindex $split 0], [lindex $split 1])} {
      set buffer $candidate
      set split [list $near $beyond]
    }
  }
  if {$buffer eq "NULL" || max([lindex $split 0], [lindex $split 1]) >= $length} {
    puts [format "meco: relay: the new branch of %s spans %.1f um, and no free spare BUFx4 shortens it" \
      $name $length]
    continue
  }

  # Move the loads behind the buffer
  set relay [odb::dbNet_create $block meco_relay_[incr relay_count]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $relay
  foreach pin $group {
    $pin disconnect
    $pin connect $relay
  }
  lappend relays [list spare [$buffer getName] relay]
  puts [format "meco: relay: the new branch of %s spans %.1f um, and %s takes %d of its added loads on %s, now\
    %.1f and %.1f um" $name $length [$buffer getName] [llength $group] [$relay getName] {*}$split]
  lappend queue $name [$relay getName]
}

# Restore the kept marks
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Record the changes and save the database
set changed [changed_nets $block $start_pins $start_names]
set changes {}
dict for {name kind} $changed {
  lappend changes [list net $name $kind]
}
foreach inst $edit_spares {
  lappend changes [list spare [$inst getName] edit]
}
set changes [concat $changes $relays $links]
write_changes $output_dir/changes.tsv $changes
write_db $output_dir/edit.odb
set new_nets [dict size [dict filter $changed value new]]
puts "meco: [dict size $changed] nets changed, $new_nets of them new, [expr {[llength $edit_spares] + [llength $relays]}]\
  spare cells used, [llength $links] new scan links"
