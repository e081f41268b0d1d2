# Top constraints, shift mode

# Scan clocks
# The five stagger groups shift at 250 MHz with rising edges 800 ps apart. They come from one tester
# timing set, so they are timed together and every path between groups is checked against its phase.
create_clock -name scan_clk_top -period 4000 -waveform {0 2000} [get_ports scan_clk_top]
create_clock -name scan_clk_p0 -period 4000 -waveform {800 2800} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1 -period 4000 -waveform {1600 3600} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2 -period 4000 -waveform {2400 4400} [get_ports scan_clk_p2]
create_clock -name scan_clk_p3 -period 4000 -waveform {3200 5200} [get_ports scan_clk_p3]
set scan_clock_list [get_clocks {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
set_clock_uncertainty -setup 120 $scan_clock_list
set_clock_uncertainty -hold 8 $scan_clock_list

# Test controls
# Hold test_mode and scan_en high, which selects the scan clock at every clock multiplexer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Hold clk and pix_clk low, as they are stopped while the chains shift.
set_case_analysis 0 [get_ports {clk pix_clk}]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/mpr_top/partition_views.sdc

# The top's core and pixel trees both run on scan_clk_top in this mode.
set core_clock scan_clk_top
set pixel_clock scan_clk_top
set partition_clocks {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}
source constraints/mpr_top/ports.sdc
source constraints/mpr_top/resets.sdc

# Partition data inputs
# In shift every partition register takes its scan input, so nothing is captured from the partition's
# functional inputs. The partition's timing model is written in the functional mode and keeps the setup
# arcs of those inputs, which would hold the fill and configuration paths from the top's group to the
# 800 ps that u_part0 rises after it. Their setup takes one more shift period, which keeps them bounded,
# and their hold stays at its own edge. The exception names the pins as a path passes through them, so
# that it also holds in flat timing, where they are hierarchical.
set partition_inputs [get_pins {u_part*/cfg_* u_part*/fill_* u_part*/res_ready u_part*/miss_ready u_part*/rst_n}]
set_multicycle_path -setup 2 -through $partition_inputs
set_multicycle_path -hold 1 -through $partition_inputs

# Partition data outputs
# Likewise every register of the top's group takes its scan input in shift, so the partitions' result,
# miss and event outputs are not captured there. u_part3 rises 800 ps before the top's group, and their
# setup takes one more shift period, while their hold stays at its own edge.
set partition_outputs [get_pins {u_part*/res_valid u_part*/res_pixel* u_part*/res_eog u_part*/res_eof u_part*/miss_valid u_part*/miss_brick* u_part*/evt_*}]
set_multicycle_path -setup 2 -through $partition_outputs
set_multicycle_path -hold 1 -through $partition_outputs
