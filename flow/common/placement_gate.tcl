# Placement gate

set failures {}

proc fail {check message} {
  lappend ::failures $check
  puts "gate: FAIL $check: $message"
}

# Read the design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "gate: [$block getName] from $::env(DB_FILE)"

# Check the macros
# Every block must be placed inside the core, on the manufacturing grid, clear of the others, and with its
# pins on a vertical edge (R0, MY, MX or R180).
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail macros "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail macros "$name is at [$inst getOrient], not R0, MY, MX or R180"
  }
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set off_grid 0
  foreach edge $edges {
    if {$edge % $grid} {
      set off_grid 1
    }
  }
  if {$off_grid} {
    fail macros [format "%s edges %s um are off the %.3f um manufacturing grid" $name \
      [lmap edge $edges { format %.4f [expr {double($edge) / $dbu}] }] [expr {double($grid) / $dbu}]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros [format "%s (%.3f %.3f to %.3f %.3f um) leaves the core" $name \
      {*}[lmap edge $edges { expr {double($edge) / $dbu} }]]
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail macros "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
puts "gate: [llength $macros] macros checked"

# Check the supply pins
# Every supply pin of a cell or macro must sit on a net of its own kind.
set supply_pins 0
set loose_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose_pins]} {
  fail supplies "[llength $loose_pins] supply pins on no net of their kind, first [lrange $loose_pins 0 9]"
}
puts "gate: $supply_pins supply pins checked"

# Check that each supply net is one connected grid
# The cells are not yet legal after global placement, so only the grid and the fixed macros are traced.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {![llength $supply_nets]} {
  fail supplies "the block has no supply nets"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || $connected != 1} {
    fail supplies "$net is not one connected grid: $connected"
  } else {
    puts "gate: $net is one connected grid"
  }
}

# watch_lookup: wrap an object query so that each of its patterns must match something
proc watch_lookup {command} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    set frame [info frame -1]
    set where [expr {[dict exists $frame file] ? "[dict get $frame file]:[dict get $frame line]" : $::sdc_file}]
    if {![llength $patterns]} {
      set patterns [list {}]
    }
    foreach pattern $patterns {
      set query [expr {$pattern eq "" ? $options : [concat $options -quiet [list [list $pattern]]]}]
      if {![llength [::watched_COMMAND {*}$query]]} {
        lappend ::empty_lookups "$::sdc_mode: COMMAND $pattern matches nothing ($where)"
      }
    }
    ::watched_COMMAND {*}$args
  }]
}

# Watch every object query of the constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  watch_lookup $command
}

# Read the constraints of every mode
set ::empty_lookups {}
foreach {mode sdc} $::env(MODES) {
  set ::sdc_mode $mode
  set ::sdc_file $sdc
  if {[catch {read_sdc -mode $mode $sdc} message]} {
    fail constraints "$mode: $sdc stops: $message"
    continue
  }
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
  puts "gate: $mode constraints read from $sdc"
}
foreach lookup $::empty_lookups {
  fail constraints $lookup
}

# Check every endpoint and port in each mode
foreach {mode sdc} $::env(MODES) {
  set_mode $mode
  set clean 0
  if {[catch {sta::with_output_to_variable findings { set clean [check_setup -verbose] }} message]} {
    set findings $message
  }
  if {$clean != 1 || [string trim $findings] ne ""} {
    fail timing "$mode: check_setup is not clean"
    puts [string trimright $findings]
  } else {
    puts "gate: $mode check_setup clean"
  }
}

# Report
if {[llength $failures]} {
  puts "gate: FAILED [llength $failures] findings in [lsort -unique $failures]"
  exit 1
}
puts "gate: PASSED"
