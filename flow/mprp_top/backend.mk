# Parity-protected top back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_top/backend.mk
include $(DESIGN_HOME)/flow/mprp_top/parity.mk
