# Metal-only ECO procedures

# proc read_corners: define the corners and read each one's libraries from CORNER_LIBS
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

# proc spare_kind: kind of a spare cell (sdfh, nand2, buf and so on), empty for any other instance
proc spare_kind {inst} {
  if {[regexp {^spare_\d+_([a-z0-9]+)_[ab]$} [$inst getName] -> kind] && $kind ne "tielo"} {
    return $kind
  }
  return ""
}

# proc spare_used: whether any pin of a spare cell has left its tie net
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_tie_[ab]$} [$net getName]])} {
      return 1
    }
  }
  return 0
}

# proc free_spares: spare cells of one kind that no pin has left the tie net of
proc free_spares {block kind} {
  set free {}
  foreach inst [$block getInsts] {
    if {[spare_kind $inst] eq $kind && ![spare_used $inst]} {
      lappend free $inst
    }
  }
  return $free
}

# proc pin_key: name of an instance pin or a port
proc pin_key {pin} {
  if {[string match *dbBTerm $pin]} {
    return "port:[$pin getName]"
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# proc find_pin: instance pin or port of a name that pin_key gave
proc find_pin {block key} {
  if {[string match port:* $key]} {
    return [$block findBTerm [string range $key 5 end]]
  }
  set slash [string last / $key]
  set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $key [expr {$slash + 1}] end]]
}

# proc pin_point: location of an instance pin or a port, in database units
proc pin_point {pin} {
  if {[string match *dbBTerm $pin]} {
    lassign [$pin getFirstPinLocation] found x y
  } else {
    lassign [$pin getAvgXY] found x y
  }
  if {!$found} {
    error "meco: [pin_key $pin] has no location"
  }
  return [list $x $y]
}

# proc net_pins: instance pins and ports of a net
proc net_pins {net} {
  return [concat [$net getITerms] [$net getBTerms]]
}

# proc net_driver: output pin or input port that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# proc half_perimeter: half perimeter of the box around the pins, in microns
proc half_perimeter {pins} {
  if {[llength $pins] < 2} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $dbu}]
}

# proc nearest: instance whose origin lies nearest to a point
proc nearest {insts x y} {
  set best NULL
  set best_distance {}
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# proc move_pin: connect an instance pin to a net, past the dont_touch marks of the cell and both nets
# The marks go back on afterwards, since they keep the spare cells and their tie nets from repair.
proc move_pin {iterm net} {
  set objects [list [$iterm getInst] $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# proc write_changes: the ECO's record of changed nets, used spare cells and new scan links
# Each line holds a kind (net, spare or link), a name and a detail, separated by tabs.
proc write_changes {path changes} {
  set handle [open $path w]
  puts $handle "kind\tname\tdetail"
  foreach change $changes {
    puts $handle [join $change "\t"]
  }
  close $handle
}

# proc read_changes: the record that write_changes wrote
# A missing record, or a line that is not one of the three kinds, stops the run.
proc read_changes {path} {
  if {![file readable $path]} {
    error "meco: change record $path cannot be read"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne "kind\tname\tdetail"} {
    error "meco: change record $path has no header line"
  }
  set changes {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || [lindex $fields 0] ni {net spare link}} {
      error "meco: change record $path cannot be read: $line"
    }
    lappend changes $fields
  }
  return $changes
}

# proc changes_of: names of one kind in a change record
proc changes_of {changes kind} {
  set names {}
  foreach change $changes {
    if {[lindex $change 0] eq $kind} {
      lappend names [lindex $change 1]
    }
  }
  return $names
}

# proc annotate_estimate: extracted wires for the unchanged nets, placement estimates for the changed ones
# The start's extraction is copied without the sections of the changed nets, so that read_spef leaves
# those nets with the estimate made just before it. Names are compared without their escapes.
proc annotate_estimate {spef changed_names corners copy} {
  set changed [dict create]
  foreach name $changed_names {
    dict set changed [string map {\\ {}} $name] 1
  }
  set input [open $spef]
  set output [open $copy w]
  set section ""
  set dropped [dict create]
  set skipping 0
  while {[gets $input line] >= 0} {
    if {[string match {\**} $line]} {
      set word [lindex [split $line] 0]
      if {$word eq "*NAME_MAP"} {
        set section map
      } elseif {$word eq "*D_NET"} {
        set section nets
        set skipping [dict exists $dropped [lindex [split $line] 1]]
      } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
        if {[dict exists $changed [string map {\\ {}} $name]]} {
          dict set dropped $index 1
        }
      }
    }
    if {!$skipping} {
      puts $output $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $input
  close $output
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $copy
  }
}

# proc worst_path: worst slack of the paths of one kind through pins or nets at one corner, with its ends
# Returns an empty list where no constrained path passes them.
proc worst_path {kind option objects corner} {
  set paths [find_timing_paths $option $objects -path_delay $kind -corner $corner -group_path_count 1 \
    -sort_by_slack]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# proc pin_slew: largest slew at a pin at one corner, in ps
proc pin_slew {pin corner} {
  with_output_to_variable text {
    report_slews -corner $corner -digits 1 $pin
  }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $text] 1 end]]
  if {$values eq {}} {
    error "meco: no slew at [get_full_name $pin] at $corner"
  }
  return [tcl::mathfunc::max {*}$values]
}
