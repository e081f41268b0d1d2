# Partition view derates

# Derate the partition's views one point more than the cells
# A view lumps the partition's clock tree and output stage into one arc for each output. At 0.830 ns
# those arcs read up to 2.7 ps faster than flat timing for setup at TT and up to 1.3 ps slower for hold
# at SS, beyond the 1 ps that make abstract-timing allows. One point more on arcs of about 280 ps covers
# both. Flat timing reads the partition as cells, and then the list is empty.
set partition_views [get_lib_cells -quiet */mpr_part]
if {[llength $partition_views]} {
  set_timing_derate -early 0.94 -cell_delay $partition_views
  set_timing_derate -late 1.06 -cell_delay $partition_views
}
