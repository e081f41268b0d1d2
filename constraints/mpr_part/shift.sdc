# Partition constraints, shift mode

# Scan clock
# The top feeds clk from this partition's own stagger clock, so one 4.0 ns clock reaches every flop here.
set clock_period 4000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 120 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold scan_en high because every flop loads its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/mpr_part/ports.sdc
