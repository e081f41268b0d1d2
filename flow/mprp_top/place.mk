# Parity-protected top placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_top/place.mk
include $(DESIGN_HOME)/flow/mprp_top/parity.mk
