# Top back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints after the tree
# The flow unsets SDC_FILE before the clock tree stage, so the hooks that read the constraints again
# find them under this name.
export TOP_FLOW_SDC = $(SDC_FILE)

# Clock tree
# The tree builder does the leaves of the core and pixel trees. The hooks place the clock multiplexers,
# build the trunks to the partitions, hang the staging SRAMs on the register tree, balance the core tree
# against the partitions and then repair timing.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/mpr_top/cts.tcl
export POST_CTS_TCL = $(DESIGN_HOME)/flow/mpr_top/post_cts.tcl

# Repair margins
# Hold keeps 15 ps in hand for the difference between the flow's estimate and the final extraction.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# GDS
# The partition's own GDS is merged in. The fakeram macros have no layout, which the platform allows.
export ADDITIONAL_GDS = $(MPR_PART_GDS)

# Global route
# The route finishes even where it overflows, so that the congestion script can map the overflow. The
# stage then stops on that script's verdict, before detailed routing. The overflow was still falling at
# the stock 30 rounds (from 5,925 to 130 tracks), so the router gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose -allow_congestion

# Wire rule
# Before the first global route, no wire runs longer than WIRE_RULE_MAX_LENGTH um between a driver and its
# loads, which keeps a wire held by the smallest repair buffer under the bound of the crosstalk estimate.
export WIRE_RULE_MAX_LENGTH = 55
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/common/wire_rule.tcl

# Router layer adjustments
# The platform keeps back a quarter of every layer's tracks for pin access. Cells connect on M1 to M3 and
# the SRAM and partition pins lie on M4 and M6, while M5 to M7 carry the spine's through traffic over the
# SRAMs, so those keep back 10%. No pin lies on M7, the only layer that the top routes over the
# partitions, and at each partition's corner beside a channel mouth the fill bus's trunks overflowed the
# gcell that straddles the partition's edge by one of its three M7 tracks, so M7 keeps none back.
export ROUTE_LAYER_ADJUSTMENTS = M2-M4 0.25 M5-M6 0.10 M7 0.0

# Last global route
# The incremental routes after the repairs give the nets near the congestion only a few rounds, so every
# net is routed once more (flow/common/last_route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/common/last_route.tcl
