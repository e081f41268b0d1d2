# Partition placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Setup repair after placement
# The resize step repairs only slew and load, so a path keeps the drive strengths that synthesis chose
# for wires it could not see. The hook repairs setup before detailed placement legalizes the result.
export POST_RESIZE_TCL = $(DESIGN_HOME)/flow/common/place_repair.tcl
