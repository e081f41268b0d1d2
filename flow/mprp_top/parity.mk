# Parity-protected top settings

# Design
export DESIGN_NAME = mprp_top
export DESIGN_NICKNAME = mprp_top
export SDC_FILE = $(DESIGN_HOME)/constraints/mprp_top/func.sdc

# Staging SRAMs and their parity SRAMs
# Each staging SRAM has a 256x32 parity SRAM beside it, which holds the even parity of every byte of a beat.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(MPR_PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(MPR_PART_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(MPR_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(MPR_PART_FAST_LIB)

# Floorplan
# The derivative's spine is derived from its own netlist at 52%.
export TOP_SPINE_SITES =



# Power grid
# The floorplanned drop at the derivative's peak had the least margin at the partitions' terminals, 1.28% on
# VDD and 1.21% on VSS. M8 and M9 carry only power, so their straps widen from 1.6 to 2.0 um at no cost in
# signal tracks, which takes the drop there to 1.02% and 0.97%.
export MESH_STRAP_WIDTH = 2.0
