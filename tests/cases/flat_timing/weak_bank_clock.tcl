# Bank clock buffer sized down

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
link_design $::env(PART_MODULE)

# Find the first bank and the buffer that clocks it
set bank [lindex [lsort [lmap cell [get_cells -filter "is_memory == 1" *] { get_full_name $cell }]] 0]
set clock_net [get_nets -of_objects [get_pins $bank/clk]]
set buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
set old_cell [get_property $buffer ref_name]

# Swap it for the smallest buffer, which clocks the bank late
# The nets stay as they are, so the partition's SPEF still covers every one of them.
replace_cell $buffer BUFx2_ASAP7_75t_R
puts "case: [get_full_name $buffer] on $bank/clk changed from $old_cell to BUFx2_ASAP7_75t_R"

write_verilog $::env(CASE_NETLIST)
