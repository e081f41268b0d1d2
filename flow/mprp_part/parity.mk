# Parity-protected partition settings

# Design
export DESIGN_NAME = mprp_part
export DESIGN_NICKNAME = mprp_part
export SDC_FILE = $(DESIGN_HOME)/constraints/mprp_part/func.sdc

# Banks
# Each bank word holds two parity bits beside its four voxels.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Floorplan
# The derivative's core is derived from its own netlist at 54% and 1.5:1.
export PART_CORE_SITES =
export PART_CORE_ROWS =
