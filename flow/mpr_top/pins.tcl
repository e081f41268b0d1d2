# Top pins

# The AXI read master is on the north edge over the spine, the command stream and the derivative's error
# outputs use the west channel and the output stream and pix_clk leave by the east channel, and clk, the
# resets and test are on the south edge.
# Consecutive pins alternate between two layers one pin step apart, so each layer has a pin every second step.
set pin_step 0.096

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set centre_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# place_row: pins, edge, centre along the edge, layers, step
proc place_row {names edge centre layers step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set start [expr {$centre - ([llength $names] - 1) * $step / 2}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f" [llength $names] $edge $start \
    [expr {$start + ($index - 1) * $step}]]
  return $names
}

# Place the AXI read master on the north edge
set placed [place_row [concat [ports m_axi_ar*] [ports axi_rst_n] [ports m_axi_r*]] north $centre_x {M5 M7} $pin_step]

# Place the command stream in the west channel
# The derivative's error outputs follow it, since they leave registers in clk beside the command decoder.
lappend placed {*}[place_row [concat [ports s_cmd_*] [ports err_*]] west $centre_y {M4 M6} $pin_step]

# Place the output stream in the east channel, pix_clk in the middle
set stream [concat [ports m_out_tdata*] [ports m_out_tvalid m_out_tready m_out_tlast m_out_tuser*]]
set half [expr {[llength $stream] / 2}]
lappend placed {*}[place_row [concat pix_rst_n [lrange $stream 0 [expr {$half - 1}]] pix_clk \
  [lrange $stream $half end]] east $centre_y {M6 M4} $pin_step]

# Place clk, the resets and test on the south edge
# Each partition's scan ports sit on its own side of clk, and the top's own test ports in the middle.
set west_scan [ports scan_clk_p0 scan_in_p0* scan_out_p0* scan_clk_p2 scan_in_p2* scan_out_p2*]
set east_scan [ports scan_clk_p1 scan_in_p1* scan_out_p1* scan_clk_p3 scan_in_p3* scan_out_p3*]
set middle [concat [ports test_mode scan_en scan_clk_top scan_in_top*] clk rst_n [ports scan_out_top*]]
set middle_width [expr {[llength $middle] * $pin_step}]
set offset [expr {$middle_width / 2 + 4 * $pin_step}]
lappend placed {*}[place_row $middle south $centre_x {M7 M5} $pin_step]
lappend placed {*}[place_row $west_scan south \
  [expr {$centre_x - $offset - [llength $west_scan] * $pin_step / 2}] {M5 M7} $pin_step]
lappend placed {*}[place_row $east_scan south \
  [expr {$centre_x + $offset + [llength $east_scan] * $pin_step / 2}] {M5 M7} $pin_step]

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}
puts "pins: [llength $placed] placed"
