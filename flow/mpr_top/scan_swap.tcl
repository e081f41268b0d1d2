# Top scan flop swap

# Each DFFHQN becomes the SDFH of the same drive and threshold, which holds the data on QN as well. The
# top's flops and clock gates shift on the scan enable that the partitions receive, which is scan_en and
# test_mode together, so a functional-mode scan_en cannot shift them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst u_part0] findITerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: u_part0/scan_en is not connected"
}

# Collect the flops first, since the loop below destroys instances
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Swap the flops
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Drive every clock gate's test enable
# Synthesis ties SE low on the gates that it adds, so each tie cell left without loads goes too.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  $test_enable connect $scan_enable
  incr gates
}
foreach tie [lsort -unique $ties] {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

puts "scan: [llength $flops] flops swapped, $gates clock gates moved to [$scan_enable getName]"
