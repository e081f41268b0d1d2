# Asynchronous resets

# Each reset pin feeds the first stage of its own synchronizer, and in test mode it also reaches the
# registers directly as the tester's reset. A zero input delay on the clock of its domain only gives the
# timer a start edge, so that every path from the pin is timed. The bound below replaces the clock's check.
set core_resets [get_ports {rst_n axi_rst_n}]
set pixel_resets [get_ports pix_rst_n]
set_input_delay -clock $core_clock 0 $core_resets
set_input_delay -clock $pixel_clock 0 $pixel_resets

# Bound each reset pin at one core period without clock latency. In the functional mode rst_n and pix_rst_n
# reach only the first stage of their synchronizers. axi_rst_n also takes m_axi_arvalid and the AXI reader's
# accept low at once, and the synchronized reset clears every register behind that accept two edges later, so
# a fall on a clock edge leaves nothing behind. No reset pin has a phase relation to either clock. In test
# mode the bypass also takes each pin to every register's synchronous reset, and axi_rst_n to m_axi_rready,
# which it holds low. The tester changes it only while every clock is stopped, so the bound is the time that
# the tester waits before the next clock edge.
source constraints/grades.sdc
set reset_ports [get_ports {rst_n pix_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Drop hold on the reset pins. In the functional mode they change at any phase of the clocks and the
# synchronizers resolve a change that lands on an edge. In test mode they change only while the clocks
# are stopped, so no clock edge follows close behind a change.
set_false_path -hold -from $reset_ports
