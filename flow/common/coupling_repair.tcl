# Coupling repair

# proc read_coupling_list: nets over the crosstalk bound, one dict a net
# The list must start with the check's header and hold nine columns on every line, so that a missing
# list, or one written by an older check, stops the run instead of passing as an empty one.
proc read_coupling_list {path} {
  set header {net kind driver pin cell glitch share cure holding}
  if {![file readable $path]} {
    error "coupling list $path cannot be read"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[split [lindex $lines 0] "\t"] ne $header} {
    error "coupling list $path has no header line"
  }
  set entries {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      error "coupling list $path cannot be read: $line"
    }
    set entry [dict create]
    foreach key $header value $fields {
      dict set entry $key $value
    }
    lappend entries $entry
  }
  return $entries
}

# proc output_functions: function of each output pin of a library cell
proc output_functions {lib_cell} {
  set functions {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend functions [get_name $pin] [get_property $pin function]
    }
  }
  return $functions
}

# proc stronger_cell: weakest cell of the same function and threshold flavour that drives hard enough
# The candidates share the name of the cell but for its strength (INVx1 and INVx2, BUFx4 and BUFx4f), so
# clock inverters and buffers are never taken, and cells barred by set_dont_use are skipped. A candidate
# drives hard enough when the drive resistance of its first output is below the cell's own and at most
# the given share of it. Only the cell's own library is searched, because a session with several corners
# holds each cell once a corner, and the fast corner's cells would look stronger than the slow corner's.
# Returns nothing where no candidate is strong enough.
proc stronger_cell {master_name share} {
  if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master_name -> family flavour]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set library [file dirname [get_full_name $lib_cell]]
  set functions [output_functions $lib_cell]
  if {$functions eq ""} {
    return ""
  }
  set output [lindex $functions 0]
  set own [get_property [get_lib_pins [get_full_name $lib_cell]/$output] drive_resistance]
  set limit [expr {$share * $own}]
  set best ""
  set best_resistance 0
  foreach candidate [get_lib_cells -quiet $library/${family}x*${flavour}] {
    set name [get_name $candidate]
    if {![regexp "^${family}x\[0-9p\]+f?${flavour}\$" $name] || [get_property $candidate dont_use]} {
      continue
    }
    if {[output_functions $candidate] ne $functions} {
      continue
    }
    set resistance [get_property [get_lib_pins [get_full_name $candidate]/$output] drive_resistance]
    if {$resistance < $own && $resistance <= $limit && $resistance > $best_resistance} {
      set best $name
      set best_resistance $resistance
    }
  }
  return $best
}

# proc coupling_spacing_rule: rule of wider spacing on every routing layer, made once a session
# The factor multiplies each layer's minimum spacing. The width stays at the minimum, because the kit
# allows only a few wider widths on each layer.
proc coupling_spacing_rule {factor} {
  set name COUPLING_SPACING_X$factor
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} {
    create_ndr -name $name -spacing "*$factor" -width {*1}
  }
  return $name
}

# proc space_nets: widen the spacing of the listed nets by one step
# A net without a rule gets the first factor of COUPLING_SPACINGS, and a net that is still over the bound
# with a rule of this kind gets the next. Returns the nets whose rule changed, so that the caller routes
# them again.
proc space_nets {names tag} {
  set block [ord::get_db_block]
  set factors $::env(COUPLING_SPACINGS)
  set nets {}
  set spaced [dict create]
  set widest 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: no net $name to space"
    }
    set current [$net getNonDefaultRule]
    set step 0
    if {$current ne "NULL" && [regexp {^COUPLING_SPACING_X(\d+)$} [$current getName] -> factor]} {
      set step [expr {[lsearch -exact $factors $factor] + 1}]
    }
    if {$step >= [llength $factors]} {
      incr widest
      continue
    }
    set factor [lindex $factors $step]
    assign_ndr -ndr [coupling_spacing_rule $factor] -net $name
    dict lappend spaced $factor $name
    lappend nets $net
  }
  puts "$tag: [llength $nets] nets get wider spacing, $widest have the widest"
  foreach factor $factors {
    if {[dict exists $spaced $factor]} {
      puts "$tag: [llength [dict get $spaced $factor]] nets get $factor times the minimum spacing"
    }
  }
  return $nets
}

# proc repair_coupling: mend every listed net by a stronger driver or by spacing
# A net that a stronger cell of its driver's family can bring under the bound gets the weakest such cell.
# A net held by its wire alone, or driven by a port, a block, a kept cell or a cell whose family has no
# cell strong enough, is returned to be spaced instead. Clock nets are left to the tree.
proc repair_coupling {path tag} {
  set block [ord::get_db_block]
  set entries [read_coupling_list $path]
  puts "$tag: [llength $entries] nets over the crosstalk bound in [file tail $path]"
  set upsized 0
  set spaced {}
  set reasons [dict create]
  foreach entry $entries {
    set name [dict get $entry net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: no net $name in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict incr reasons "clock nets left to the tree"
      continue
    }
    if {[dict get $entry kind] eq "port"} {
      set reason "driven by a port"
    } elseif {[dict get $entry cure] eq "spacing"} {
      set reason "held by their wire"
    } else {
      set inst [$block findInst [dict get $entry driver]]
      if {$inst eq "NULL"} {
        error "$tag: no instance [dict get $entry driver] drives $name"
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set reason "driven by a block"
      } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        set reason "driven by a fixed cell"
      } elseif {[$inst isDoNotTouch]} {
        set reason "driven by a cell kept from repair"
      } else {
        set target [stronger_cell [$master getName] [dict get $entry holding]]
        if {$target ne ""} {
          replace_cell [$inst getName] $target
          incr upsized
          continue
        }
        set reason "beyond their driver's family"
      }
    }
    lappend spaced $name
    dict incr reasons "nets $reason"
  }
  puts "$tag: $upsized drivers upsized"
  dict for {reason count} $reasons {
    puts "$tag: $count $reason"
  }
  return $spaced
}
