# Endpoints that each timing exception covers

set mode $::env(MODE)
foreach file [concat $::env(LIB_FILES) [list $::env(DB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)]] {
  if {![file readable $file]} {
    puts "cover: FAIL, $mode input $file is missing"
    exit 1
  }
}

# Read one corner, the database and its extraction
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Make every query that matches nothing an error
# An exception whose objects are missing covers nothing, and its count would read as a plain zero.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::cover_$command
  proc $command {args} [format {
    set found [::cover_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# proc caller_place: file and line of the constraint that led to the calling command
proc caller_place {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {unknown 0}
}

# Record the exceptions instead of applying them
# Path exceptions are kept aside with the file and line that gave them, so that each can be traced on its own
# over the mode's clocks and case analysis. Case analysis is applied and recorded.
set ::exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups} {
  rename $command ::cover_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s {*}[caller_place] $args]
  } $command]
}
rename set_case_analysis ::cover_set_case_analysis
proc set_case_analysis {value objects} {
  lappend ::exceptions [list set_case_analysis {*}[caller_place] [list $value $objects]]
  ::cover_set_case_analysis $value $objects
}

# Read the mode behind the built tree
# The constraints are sourced rather than read, so that each command keeps its file and line.
set ::clock_tree_built 1
if {[catch {source $::env(SDC_FILE)} message]} {
  puts "cover: FAIL, $mode constraints $::env(SDC_FILE) did not load: $message"
  exit 1
}
set_propagated_clock [all_clocks]
puts "cover: $mode read [file tail $::env(SDC_FILE)], [llength $::exceptions] exceptions and case settings"

# proc endpoints: the endpoints of the paths that the given options select
proc endpoints {side options} {
  set names {}
  set ends [find_timing_paths {*}$options -path_delay $side -unconstrained -group_path_count 1000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    lappend names [get_full_name [$end pin]]
  }
  lsort -unique $names
}

# proc timed: the endpoints of every constrained setup or hold path
proc timed {} {
  set names {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      lappend names [get_full_name [$end pin]]
    }
  }
  lsort -unique $names
}

# proc path_options: the path selection of an exception and the checks it touches
proc path_options {command arguments} {
  set options {}
  set sides {max min}
  set skip 0
  foreach argument $arguments {
    if {$skip} {
      lappend options $argument
      set skip 0
      continue
    }
    switch -- $argument {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend options $argument
        set skip 1
      }
      -setup {
        set sides {max}
      }
      -hold {
        set sides {min}
      }
    }
  }
  switch $command {
    set_max_delay {
      set sides {max}
    }
    set_min_delay {
      set sides {min}
    }
  }
  list $options $sides
}

# Count each exception's endpoints
set out [open $::env(OUT_FILE) w]
set base [timed]
set base_set [dict create]
foreach name $base {
  dict set base_set $name 1
}
puts $out [join [list T $mode [llength $base]] \t]
puts "cover: $mode [llength $base] endpoints timed without the path exceptions"
set index 0
foreach exception $::exceptions {
  lassign $exception command file line arguments
  set id "$mode:[incr index]"
  switch $command {
    set_case_analysis {
      lassign $arguments value objects
      unset_case_analysis $objects
      set freed [timed]
      ::cover_set_case_analysis $value $objects
      set covered {}
      foreach name $freed {
        if {![dict exists $base_set $name]} {
          lappend covered $name
        }
      }
      set sides {max min}
    }
    set_disable_timing - set_clock_groups {
      puts $out [join [list X $id $command $file $line $mode {} -1] \t]
      puts "cover: $mode $command at [file tail $file]:$line is not counted"
      continue
    }
    default {
      lassign [path_options $command $arguments] options sides
      set covered {}
      foreach side $sides {
        lappend covered {*}[endpoints $side $options]
      }
      set covered [lsort -unique $covered]
    }
  }
  puts $out [join [list X $id $command $file $line $mode $sides [llength $covered]] \t]
  foreach name $covered {
    puts $out [join [list E $id $name] \t]
  }
  puts "cover: $mode $command at [file tail $file]:$line covers [llength $covered] endpoints"
}

# Apply the path exceptions and count the mode's timed endpoints
foreach exception $::exceptions {
  lassign $exception command file line arguments
  if {$command ne "set_case_analysis"} {
    ::cover_$command {*}$arguments
  }
}
set full [timed]
puts $out [join [list F $mode [llength $full]] \t]
close $out
puts "cover: $mode [llength $full] endpoints timed with every exception"
