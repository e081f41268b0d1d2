# Parity-protected top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_top/config.mk
include $(DESIGN_HOME)/flow/mprp_top/parity.mk
