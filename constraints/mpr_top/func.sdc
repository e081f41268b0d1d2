# Top constraints, functional mode

# Core clock
source constraints/grades.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Pixel clock
create_clock -name pix_clk -period 1666 [get_ports pix_clk]
set_clock_uncertainty -setup 50 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# Test controls
# Hold test_mode and scan_en low, which selects clk and pix_clk at every clock multiplexer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Hold the scan clocks low, as they are stopped while the engine runs.
set_case_analysis 0 [get_ports {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/mpr_top/partition_views.sdc

set core_clock clk
set pixel_clock pix_clk
set partition_clocks {clk clk clk clk}
source constraints/mpr_top/ports.sdc
source constraints/mpr_top/resets.sdc
source constraints/mpr_top/crossings.sdc
