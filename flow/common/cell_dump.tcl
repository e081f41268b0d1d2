# Cells and nets of a database

if {![file readable $::env(DB_FILE)]} {
  puts "dump: FAIL, no database at $::env(DB_FILE)"
  exit 1
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "dump: FAIL, $::env(DB_FILE) holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set with_nets [expr {[info exists ::env(NETS)] && $::env(NETS)}]

# proc microns: database units as microns
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Write the instances
# Each line gives the name, master, box, whether the instance is kept from repair and its orientation.
set out [open $::env(OUT_FILE) w]
set blocks {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $out [join [list I [$inst getName] [$master getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [$inst isDoNotTouch] [$inst getOrient]] \t]
  if {[$master isBlock]} {
    lappend blocks [list [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Write the pins of the ports and blocks
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out [join [list P port:[$bterm getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    puts $out [join [list P [$inst getName]/[[$iterm getMTerm] getName] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
  }
}
puts "dump: [llength [$block getInsts]] instances, [llength $blocks] of them blocks"

# proc over_blocks: length of a wire segment over each block master, as a dict
proc over_blocks {x0 y0 x1 y1} {
  set lengths {}
  foreach entry $::blocks {
    lassign $entry master bx0 by0 bx1 by1
    set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
    set dy [expr {min($y1, $by1) - max($y0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    dict incr lengths $master [expr {max($dx, $dy)}]
  }
  return $lengths
}

# Write the nets
# Each line gives the driver, the loads, the routed length and the part of it that runs over blocks.
if {$with_nets} {
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set ref "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $ref
      } else {
        lappend loads $ref
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port:[$bterm getName]"
      } else {
        lappend loads "port:[$bterm getName]"
      }
    }
    set length 0
    set over {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [$wire getLength]
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        foreach {master part} [over_blocks [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
          dict incr over $master $part
        }
      }
    }
    set over_text [join [lmap {master part} $over { format %s=%s $master [microns $part] }] ,]
    puts $out [join [list N [$net getName] [$net getSigType] [microns $length] $over_text $driver [join $loads " "]] \t]
    incr count
  }
  puts "dump: $count signal and clock nets"
}
close $out
puts "dump: written to $::env(OUT_FILE)"
