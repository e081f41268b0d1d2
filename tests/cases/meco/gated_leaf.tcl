# Spare flop behind a clock gate

# Make the trial edit
source tests/cases/meco/trial_edit.tcl

# Move the flop to a leaf of clock gate clockgate$_17 in plane setup
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet clknet_0__08319_]
