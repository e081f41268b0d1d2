# Partition back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints after the tree
# The flow unsets SDC_FILE before the clock tree stage, so the hooks that read the constraints again
# find them under this name.
export PART_FLOW_SDC = $(SDC_FILE)

# Clock tree
# Timing repair runs in the hook after the tree, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/mpr_part/cts.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/mpr_part/post_cts.tcl

# Repair margins
# Hold keeps 15 ps in hand because the final extraction and flat timing at the top read 4 to 6 ps
# worse than the flow's estimate, and the bank inputs need 50 ps of hold at every corner.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
