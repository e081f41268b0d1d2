# Partition clock tree

# Put the bank pins on the M4 tracks
source [file join [file dirname [info script]] bank_tracks.tcl]

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19 ohm/um, so the stock
# estimate builds a tree with more levels than it needs.
set_wire_rc -clock -layer M5

# Build the tree from BUFx12
set_cts_config -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R

# Take the banks off the clock net
# The tree builder puts macros on a tree of their own, which clocked them 150 ps ahead of their flops,
# so the bank clock pins are disconnected here and post_cts.tcl gives each a leaf buffer of the register
# tree.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  [$inst findITerm clk] disconnect
  lappend ::bank_clock_pins [$inst getName]
}
puts "cts: [llength $::bank_clock_pins] bank clock pins taken off the tree"

# Bound the skew
# The partition allows 80 ps. The tree gets half, and the banks, the repairs and the routed wires the rest.
# The flow's tree call reads its options from CTS_ARGS after this hook.
set max_skew 40
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew $max_skew]
puts "cts: tree options $::env(CTS_ARGS)"
