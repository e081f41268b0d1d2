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

# The M5 pairs at the stock offset put a VDD strap 0.15 um from the east partitions' edge, and the M6 straps
# ran out to it, level with M6 partition pins that the router could then reach only with end-of-line and
# spacing faults (70 left on M6 at x 163.63 um). Half a pitch on puts the last pair 2.97 um from that edge,
# about as far as in the base engine (2.6 um), and the first 3.9 um from the west partitions.
export M5_STRAP_OFFSET = 3.0
