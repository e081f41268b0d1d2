# Top flow settings

export DESIGN_NAME = mpr_top
export DESIGN_NICKNAME = mpr_top
export PLATFORM = asap7
export DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Partition views
# flow/top.mk builds them from the partition's placed database and passes their paths in.
ifeq ($(strip $(MPR_PART_LEF)),)
  $(error MPR_PART_LEF is not set: run the top through flow/top.mk)
endif

# Libraries
# RVT comes first because it gives the taps, ties and hold buffers, and the SDC's port driver.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(MPR_PART_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(MPR_PART_SLOW_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(MPR_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(MPR_PART_FAST_LIB)
export SDC_FILE = $(DESIGN_HOME)/constraints/mpr_top/func.sdc

# Floorplan
# The SoC keeps the top's die of the 1.06 GHz grade, with a spine of 1,213 sites.
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/mpr_top/floorplan.tcl
export TOP_SPINE_SITES = 1213
# The platform sets MAKE_TRACKS after this file, so the project's tracks need override.
override export MAKE_TRACKS = $(DESIGN_HOME)/flow/common/tracks.tcl
export FOOTPRINT_TCL = $(DESIGN_HOME)/flow/mpr_top/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/mpr_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/mpr_top/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_HOME)/flow/mpr_top/pdn.tcl
# Width in um of the M8 and M9 straps, each rail's every 6.4 um
export MESH_STRAP_WIDTH = 1.6
# Offset in um of the M5 strap pairs in their 5.4 um pitch
export M5_STRAP_OFFSET = 0.3

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/mpr_top/scan_stitch.tcl
# The resize step repairs only slew and load, so setup is repaired in a hook after it.
export POST_RESIZE_TCL = $(DESIGN_HOME)/flow/common/place_repair.tcl
# The input ports' buffers are kept from timing repair, since a port left without its buffer fails the
# sign-off's port check (s_cmd_tvalid lost its own in a setup repair after the tree).
export KEEP_INPUT_BUFFERS = 1

# Routing layers
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/mpr_top/layer_rc.tcl
