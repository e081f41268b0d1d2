# Staging keep on spare cells

# The existing nets below were found in release 1.1's final netlist by their function, not by name: the
# names come from synthesis and hold only for that netlist. Each one is checked against its driver before
# it is used, so a rebuilt database with other names stops here.
set block [ord::get_db_block]

# proc meco_net: an existing net, checked against the cell and pin that drive it
proc meco_net {name driver_master driver_pin} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "meco: no net $name in the start database"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne $driver_master || [[$iterm getMTerm] getName] ne $driver_pin} {
        error "meco: net $name is driven by $master/[[$iterm getMTerm] getName], not $driver_master/$driver_pin"
      }
      return $net
    }
  }
  error "meco: net $name has no driver"
}

# proc meco_new_net: a net for a spare cell's output
proc meco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "meco: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

# proc meco_connect: move a pin of an instance onto a net
proc meco_connect {inst_name pin net} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "meco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco: $inst_name has no pin $pin"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend ::meco_changed_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::meco_changed_nets [$net getName]
}

set ::meco_changed_nets {}

# Find the decoder's address bits and value check
# write_value_good is the OR5 output into the payload check; write_addr[7:4] == 1 and the single address bits
# come from the beat_data registers.
set addr_bit0 [meco_net _19916_ INVx2_ASAP7_75t_R Y]
set addr_bit1 [meco_net _19917_ INVx1_ASAP7_75t_R Y]
set addr_bit2 [meco_net _19918_ INVx1_ASAP7_75t_R Y]
set addr_bit3_n [meco_net net7145 BUFx2_ASAP7_75t_R Y]
set addr_high_one [meco_net _21445_ INVx1_ASAP7_75t_R Y]
set value_good [meco_net _21460_ OR5x1_ASAP7_75t_L Y]

# Find plane setup's register write, reset and frame decision
# keep_write_low is reg_wr_valid with reg_wr_addr[1:0] == 3, keep_write_high is reg_wr_addr[7:2] == 5, and
# volume_write is reg_wr_valid with reg_wr_addr[7:3] == 0. not_decided is the inverse of the state
# WAIT_PARTS with parts_done, and decided_reset is staging_invalidate's old input, the same with rst_n.
set keep_write_low [meco_net _11387_ AND2x2_ASAP7_75t_R Y]
set keep_write_high [meco_net _11834_ AND4x1_ASAP7_75t_R Y]
set write_data0 [meco_net _11391_ INVx2_ASAP7_75t_R Y]
set volume_write [meco_net _12165_ AND3x1_ASAP7_75t_R Y]
set not_decided [meco_net _21567_ OR5x1_ASAP7_75t_SL Y]
set decided_reset [meco_net _21579_ NOR2x1_ASAP7_75t_R Y]
set core_reset [meco_net net3871 BUFx4f_ASAP7_75t_SL Y]
set core_reset_n [meco_net net4295 BUFx5_ASAP7_75t_R Y]

# Find the read error and the interconnect reset
set read_error_n [meco_net net1851 BUFx2_ASAP7_75t_R Y]
set axi_reset_n [meco_net net4702 BUFx5_ASAP7_75t_L Y]

# Accept STAGING_CTRL in the decoder
# The write address 0x17 is added to the value check, whose only load is the payload check.
set addr_low_a [meco_new_net meco_addr_low_a]
set addr_low_b [meco_new_net meco_addr_low_b]
set addr_low_hit [meco_new_net meco_addr_low_hit]
set value_good_new_n [meco_new_net meco_value_good_n]
set value_good_new [meco_new_net meco_value_good]
meco_connect spare_8_nand2_a A $addr_bit2
meco_connect spare_8_nand2_a B $addr_bit1
meco_connect spare_8_nand2_a Y $addr_low_a
meco_connect spare_8_oai21_b A1 $addr_bit0
meco_connect spare_8_oai21_b B $addr_bit3_n
meco_connect spare_8_oai21_b Y $addr_low_b
meco_connect spare_8_nor2_a A $addr_low_a
meco_connect spare_8_nor2_a B $addr_low_b
meco_connect spare_8_nor2_a Y $addr_low_hit
meco_connect spare_8_aoi21_b A1 $addr_low_hit
meco_connect spare_8_aoi21_b A2 $addr_high_one
meco_connect spare_8_aoi21_b B $value_good
meco_connect spare_8_aoi21_b Y $value_good_new_n
meco_connect spare_8_inv_a A $value_good_new_n
meco_connect spare_8_inv_a Y $value_good_new
meco_connect _40107_ A $value_good_new

# Hold KEEP
# The hold multiplexer is built as a product of sums: keep_next = rst_n & (write ? data : keep).
set keep_write_n [meco_new_net meco_keep_write_n]
set keep_hold [meco_new_net meco_keep_hold]
set keep_select_n [meco_new_net meco_keep_select_n]
set keep_next [meco_new_net meco_keep_next]
set keep_n [meco_new_net meco_keep_n]
meco_connect spare_5_nand2_a A $keep_write_low
meco_connect spare_5_nand2_a B $keep_write_high
meco_connect spare_5_nand2_a Y $keep_write_n
meco_connect spare_5_aoi21_b A1 $keep_write_n
meco_connect spare_5_aoi21_b A2 $keep_n
meco_connect spare_5_aoi21_b Y $keep_hold
meco_connect spare_5_oai21_b A1 $keep_write_n
meco_connect spare_5_oai21_b A2 $write_data0
meco_connect spare_5_oai21_b B $keep_hold
meco_connect spare_5_oai21_b Y $keep_select_n
meco_connect spare_5_nor2_a A $keep_select_n
meco_connect spare_5_nor2_a B $core_reset
meco_connect spare_5_nor2_a Y $keep_next
meco_connect spare_5_sdfh_a D $keep_next
meco_connect spare_5_sdfh_a QN $keep_n

# Hold volume_written
# A core reset sets it, a frame decision clears it and a write below address 0x08 sets it.
set volume_written_n [meco_new_net meco_volume_written_n]
set volume_written [meco_new_net meco_volume_written]
set volume_write_relay [meco_new_net meco_volume_write_relay]
set volume_hold_n [meco_new_net meco_volume_hold_n]
set volume_next [meco_new_net meco_volume_next]
meco_connect spare_5_sdfh_b QN $volume_written_n
meco_connect spare_5_xnor2_b A $volume_written_n
meco_connect spare_5_xnor2_b Y $volume_written
meco_connect spare_5_buf_a A $volume_write
meco_connect spare_5_buf_a Y $volume_write_relay
meco_connect spare_6_oai21_b A1 $volume_written
meco_connect spare_6_oai21_b A2 $volume_write_relay
meco_connect spare_6_oai21_b B $not_decided
meco_connect spare_6_oai21_b Y $volume_hold_n
meco_connect spare_6_nand2_a A $core_reset_n
meco_connect spare_6_nand2_a B $volume_hold_n
meco_connect spare_6_nand2_a Y $volume_next
meco_connect spare_5_sdfh_b D $volume_next

# Combine KEEP and volume_written
# keep_allowed = keep & !volume_written goes to the frame decision through two buffers.
set keep_allowed [meco_new_net meco_keep_allowed]
set keep_allowed_relay1 [meco_new_net meco_keep_allowed_relay1]
set keep_allowed_relay2 [meco_new_net meco_keep_allowed_relay2]
meco_connect spare_6_nor2_a A $keep_n
meco_connect spare_6_nor2_a B $volume_written
meco_connect spare_6_nor2_a Y $keep_allowed
meco_connect spare_6_buf_a A $keep_allowed
meco_connect spare_6_buf_a Y $keep_allowed_relay1
meco_connect spare_9_buf_a A $keep_allowed_relay1
meco_connect spare_9_buf_a Y $keep_allowed_relay2

# Relay the interconnect reset south
# The synchronized interconnect reset is taken at the north end of the spine and relayed down its east
# column, one buffer a cluster.
set previous $axi_reset_n
set relay 0
foreach cluster {21 19 16 14} {
  incr relay
  set next [meco_new_net meco_axi_reset_n_relay$relay]
  meco_connect spare_${cluster}_buf_a A $previous
  meco_connect spare_${cluster}_buf_a Y $next
  set previous $next
}
set axi_reset_n_relay $previous

# Hold read_error_seen
# A read error or an interconnect reset sets it and a frame decision clears it.
set read_fault [meco_new_net meco_read_fault]
set error_seen_n [meco_new_net meco_error_seen_n]
set error_seen [meco_new_net meco_error_seen]
set error_hold_n [meco_new_net meco_error_hold_n]
set error_next [meco_new_net meco_error_next]
meco_connect spare_13_nand2_a A $read_error_n
meco_connect spare_13_nand2_a B $axi_reset_n_relay
meco_connect spare_13_nand2_a Y $read_fault
meco_connect spare_13_xnor2_b A $error_seen_n
meco_connect spare_13_xnor2_b Y $error_seen
meco_connect spare_13_oai21_b A1 $error_seen
meco_connect spare_13_oai21_b A2 $read_fault
meco_connect spare_13_oai21_b B $not_decided
meco_connect spare_13_oai21_b Y $error_hold_n
meco_connect spare_13_inv_a A $error_hold_n
meco_connect spare_13_inv_a Y $error_next
meco_connect spare_13_sdfh_a D $error_next
meco_connect spare_13_sdfh_a QN $error_seen_n

# Decide the frame's staging invalidation
# staging_invalidate takes decided_reset & !(keep_allowed & !read_error_seen) in place of decided_reset.
set stale [meco_new_net meco_stale]
set invalidate_n [meco_new_net meco_invalidate_n]
set invalidate [meco_new_net meco_invalidate]
set invalidate_relay [meco_new_net meco_invalidate_relay]
meco_connect spare_11_nand2_a A $keep_allowed_relay2
meco_connect spare_11_nand2_a B $error_seen_n
meco_connect spare_11_nand2_a Y $stale
meco_connect spare_11_aoi21_b A1 $decided_reset
meco_connect spare_11_aoi21_b A2 $stale
meco_connect spare_11_aoi21_b Y $invalidate_n
meco_connect spare_11_inv_a A $invalidate_n
meco_connect spare_11_inv_a Y $invalidate
meco_connect spare_11_buf_a A $invalidate
meco_connect spare_11_buf_a Y $invalidate_relay
meco_connect {u_plane_setup.staging_invalidate$_SDFF_PP0_} D $invalidate_relay

# Clock the spare flops
# Each hangs on the core tree leaf of its cluster's neighbours, below the clock multiplexer and ahead of
# every clock gate.
set keep_leaf [meco_net clknet_leaf_47__08265_ BUFx12_ASAP7_75t_SL Y]
set error_leaf [meco_net clknet_leaf_88__08265_ BUFx12_ASAP7_75t_SL Y]
meco_connect spare_5_sdfh_a CLK $keep_leaf
meco_connect spare_5_sdfh_b CLK $keep_leaf
meco_connect spare_13_sdfh_a CLK $error_leaf

# The spare flops' scan pins are spliced into their leaves' chains by the stage that sources this file.
set ::meco_spare_flops {spare_5_sdfh_a spare_5_sdfh_b spare_13_sdfh_a}
set ::meco_changed_nets [lsort -unique $::meco_changed_nets]
puts "meco: [llength $::meco_changed_nets] nets changed, spare flops $::meco_spare_flops"
