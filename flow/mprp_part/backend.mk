# Parity-protected partition back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_part/backend.mk
include $(DESIGN_HOME)/flow/mprp_part/parity.mk
