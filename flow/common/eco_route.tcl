# ECO placement and routing

# proc record_masters: master of every instance before the ECO
proc record_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# proc route_changes: legalize the new and resized cells and route their nets again
# The caller has removed the fillers and started an incremental global route. Every placed cell that the
# ECO left alone is locked while detailed placement runs, so only new and resized cells move, and the
# fixed macros and partitions keep their status. The nets of the changed cells and the extra nets lose
# their wires and are routed again.
proc route_changes {start_masters extra_nets top_layer drc_file fill_cells tag} {
  set block [ord::get_db_block]
  set changed_nets [dict create]
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name]} {
      if {[dict get $start_masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
        continue
      }
      incr resized
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set changed_nets [$net getName] $net
  }
  puts "$tag: $added cells added, $resized resized, [dict size $changed_nets] nets to route again"

  # Legalize only the new and resized cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Route the touched nets again
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
}
