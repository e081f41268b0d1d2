# Partition placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Setup repair after placement
# The resize step repairs only slew and load, so a path keeps the drive strengths that synthesis chose
# for wires it could not see. The hook repairs setup before detailed placement legalizes the result.
export POST_RESIZE_TCL = $(DESIGN_HOME)/flow/common/place_repair.tcl

# Spare cells
# Clusters of spare gates and flops are fixed in place before detailed placement legalizes the rest.
export PRE_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/common/spare_cells.tcl
export SPARE_CELLS = 250

# Setup repair after legalization
# The detailed placer moves the crossbar cells that global placement left in the blocked pin channels,
# so the repair runs again on the legal placement.
export POST_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/common/place_legal_repair.tcl
