# Metal-only ECO timing

source flow/mpr_top_meco/common.tcl
set mode $::env(MODE)
set corners $::env(CORNERS)

# Read the corners, the database and the mode
read_corners $corners
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changes [read_changes $::env(CHANGES_FILE)]
set changed [changes_of $changes net]

# Annotate the wires
# Before routing the changed nets have no wires, so they are estimated from placement and every other
# net keeps the start's extraction.
if {$::env(PARASITICS) eq "estimate"} {
  annotate_estimate $::env(SPEF_FILE) $changed $corners $::env(OUTPUT_DIR)/unchanged.spef
  puts "meco: $mode timing on the start's extraction, with [llength $changed] changed nets estimated from placement"
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
  puts "meco: $mode timing on the extraction [file tail $::env(SPEF_FILE)]"
}

# proc link_slack: hold slack of each new scan link at one corner, worst first
proc link_slack {changes corner} {
  set slacks {}
  foreach change $changes {
    lassign $change kind pin source
    if {$kind ne "link"} {
      continue
    }
    set worst [worst_path min -to [get_pins $pin] $corner]
    if {$worst eq {}} {
      error "meco: no hold check at $pin"
    }
    lappend slacks [list [lindex $worst 0] $pin [lindex $worst 1]]
  }
  return [lsort -real -index 0 $slacks]
}

# Time the changed paths in the functional mode
# Tie nets carry no paths, so they are left out of the search.
if {$mode eq "func"} {
  set timed {}
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "SIGNAL" && ![regexp {^spare_\d+_tie_[ab]$} $name]} {
      lappend timed {*}[get_nets -quiet $name]
    }
  }
  foreach corner $corners {
    foreach kind {max min} label {setup hold} {
      set worst [worst_path $kind -through $timed $corner]
      if {$worst eq {}} {
        puts "meco: func $corner $label, no constrained path through the changed nets"
      } else {
        puts [format "meco: func %s %s slack %.1f ps through the changed nets, from %s to %s" $corner $label \
          {*}$worst]
      }
    }
    puts [format "meco: func %s worst setup %.1f ps, hold %.1f ps of the whole top" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }

  # Report the slew at each spare flop's clock pin
  foreach name [changes_of $changes spare] {
    set inst [$block findInst $name]
    if {[spare_kind $inst] ne "sdfh"} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend sinks [get_pins [pin_key $iterm]]
      }
    }
    foreach corner $corners {
      set others [tcl::mathfunc::max {*}[lmap sink $sinks {pin_slew $sink $corner}]]
      puts [format "meco: clock: %s/CLK slew %.1f ps at %s, at most %.1f ps at the other sinks of %s" $name \
        [pin_slew [get_pins $name/CLK] $corner] $corner $others [$leaf getName]]
    }
  }
}

# Time the new scan links in shift
if {$mode eq "shift"} {
  set corner [lindex $corners end]
  set slacks [link_slack $changes $corner]

  # Delay a link that misses the margin through a free spare BUFx4
  # The buffer nearest the scan input goes in front of it, and the link is timed again.
  if {[info exists ::env(HOLD_MARGIN_PS)]} {
    set margin $::env(HOLD_MARGIN_PS)
    set delays 0
    foreach entry $slacks {
      lassign $entry slack pin source
      if {$slack >= $margin} {
        continue
      }
      set scan_in [find_pin $block $pin]
      lassign [pin_point $scan_in] x y
      set buffer [nearest [free_spares $block buf] $x $y]
      if {$buffer eq "NULL"} {
        puts "meco: FAIL shift: no free spare BUFx4 to delay $pin"
        exit 1
      }
      set link [$scan_in getNet]
      set delayed [odb::dbNet_create $block meco_delay_[incr delays]]
      move_pin [$buffer findITerm A] $link
      move_pin [$buffer findITerm Y] $delayed
      move_pin $scan_in $delayed
      lappend changes [list net [$delayed getName] new] [list spare [$buffer getName] delay]
      if {[lsearch -exact -index 1 $changes [$link getName]] < 0} {
        lappend changes [list net [$link getName] pins]
      }
      puts [format "meco: shift: %s holds %.1f ps, under the margin of %s ps, and gets %s in front" \
        [get_full_name [get_pins $pin]] $slack $margin [$buffer getName]]
    }
    if {$delays} {
      set changed [changes_of $changes net]
      annotate_estimate $::env(SPEF_FILE) $changed $corners $::env(OUTPUT_DIR)/unchanged.spef
      set slacks [link_slack $changes $corner]
    }
    write_changes $::env(OUTPUT_DIR)/changes.tsv $changes
    write_db $::env(OUTPUT_DIR)/shift.odb
    puts "meco: shift: $delays links delayed"
  }

  foreach entry $slacks {
    lassign $entry slack pin source
    puts [format "meco: shift %s hold %.1f ps from %s to %s" $corner $slack $source \
      [get_full_name [get_pins $pin]]]
  }
  if {$slacks eq {}} {
    puts "meco: shift: no new scan links"
  } else {
    set group [find_timing_paths -path_delay min -path_group scan_clk_top -corner $corner -group_path_count 1]
    puts [format "meco: shift %s worst hold %.1f ps over %d new links, %.1f ps in the top's own stagger group" \
      $corner [lindex $slacks 0 0] [llength $slacks] [get_property [lindex $group 0] slack]]
  }
  if {[info exists margin] && $slacks ne {} && [lindex $slacks 0 0] < $margin} {
    puts "meco: FAIL shift: [get_full_name [get_pins [lindex $slacks 0 1]]] still holds under the margin"
    exit 1
  }
}
