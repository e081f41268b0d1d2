# Top placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Spare cells
# Clusters of spare gates and flops are fixed in place before detailed placement legalizes the rest.
export PRE_DETAIL_PLACE_TCL = $(DESIGN_HOME)/flow/common/spare_cells.tcl
export SPARE_CELLS = 360
