# Parity-protected partition placement settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_part/place.mk
include $(DESIGN_HOME)/flow/mprp_part/parity.mk
