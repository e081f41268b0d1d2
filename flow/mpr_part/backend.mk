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

# Wire rule
# Before the first global route, no wire runs longer than WIRE_RULE_MAX_LENGTH um between a driver and its
# loads, which keeps a wire held by the smallest repair buffer under the bound of the crosstalk estimate.
export WIRE_RULE_MAX_LENGTH = 55
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/common/wire_rule.tcl
