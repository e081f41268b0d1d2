# Partition constraints, capture mode

# Core clock at full speed
source constraints/grades.sdc
set clock_period $core_period
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan_en low because the capture pulse loads the functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/mpr_part/ports.sdc
