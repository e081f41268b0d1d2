# Crossings between clk and pix_clk

# The two clocks are asynchronous. Each path between them ends at the first stage of a synchronizer (Gray
# pointer bits, reset flags and their acknowledgements) or at the FIFO's output register, which reads a word
# only after its write pointer has passed a synchronizer. The bound of one core period, without clock
# latency, keeps the bits of a Gray pointer within one cycle of each other.
set crossing_bound $core_period
set fifo u_output_merge.u_fifo

# Gray pointer and reset flags into the pixel domain
set into_pixel [get_pins [list \
  $fifo.g_pointer_sync*.u_write_pointer_sync.stage1*/D \
  $fifo.u_write_reset_sync.stage1*/D \
  $fifo.u_read_reset_ack_sync.stage1*/D]]
# Bound the skew between pointer bits, since the pixel synchronizers sample them at any phase.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $into_pixel
# Drop hold, which has no meaning between asynchronous clocks; the synchronizers resolve a late change.
set_false_path -hold -from [get_clocks clk] -to $into_pixel

# Gray pointer and reset flags into the core domain
set into_core [get_pins [list \
  $fifo.g_pointer_sync*.u_read_pointer_sync.stage1*/D \
  $fifo.u_read_reset_sync.stage1*/D \
  $fifo.u_write_reset_ack_sync.stage1*/D]]
# Bound the skew between pointer bits, since the core synchronizers sample them at any phase.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pix_clk] -to $into_core
# Drop hold, which has no meaning between asynchronous clocks; the synchronizers resolve a late change.
set_false_path -hold -from [get_clocks pix_clk] -to $into_core

# FIFO words into the output register
set fifo_words [get_pins $fifo.read_data*/D]
# Bound the word's path to the read register, which loads it two pixel cycles after its pointer arrives.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $fifo_words
# Drop hold, since the word stays still from its write until the read pointer passes it.
set_false_path -hold -from [get_clocks clk] -to $fifo_words
