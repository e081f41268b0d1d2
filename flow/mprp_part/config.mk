# Parity-protected partition flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../mpr_part/config.mk
include $(DESIGN_HOME)/flow/mprp_part/parity.mk
