# Asynchronous resets

# Each reset pin feeds the first stage of its own synchronizer, and in test mode it also reaches the
# registers directly as the tester's reset. A zero input delay on the clock of its domain only gives the
# timer a start edge, so that every path from the pin is timed. The bound below replaces the clock's check.
set core_resets [get_ports {rst_n axi_rst_n}]
set pixel_resets [get_ports pix_rst_n]
set_input_delay -clock $core_clock 0 $core_resets
set_input_delay -clock $pixel_clock 0 $pixel_resets

# Bound each reset pin at one core period without clock latency, because the pin has no phase relation to
# either clock and its release only has to reach the synchronizer, or in test mode every register, within
# one cycle of the tester's edge.
set reset_ports [get_ports {rst_n pix_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 943 -from $reset_ports
# Drop hold on the reset pins, which change at any phase of the clocks; the synchronizers resolve a change
# that lands on an edge.
set_false_path -hold -from $reset_ports
