# Partition flow settings

export DESIGN_NAME = mpr_part
export DESIGN_NICKNAME = mpr_part
export PLATFORM = asap7
export DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Libraries
# RVT comes first because it gives the taps, ties and hold buffers, and the SDC's port driver.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(DESIGN_HOME)/constraints/mpr_part/func.sdc

# Floorplan
# The SoC keeps the partition's footprint of the 1.06 GHz grade, 1,638 sites by 492 rows.
export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/mpr_part/floorplan.tcl
export PART_CORE_SITES = 1638
export PART_CORE_ROWS = 492
# The platform sets MAKE_TRACKS after this file, so the project's tracks need override.
override export MAKE_TRACKS = $(DESIGN_HOME)/flow/common/tracks.tcl
# Place every pin by script; with FOOTPRINT_TCL set, the flow skips its own pin placement.
export FOOTPRINT_TCL = $(DESIGN_HOME)/flow/mpr_part/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/mpr_part/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/mpr_part/macros.tcl
# Cut the rows out of the bank channels and the gap between the bank rows, to match macros.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(DESIGN_HOME)/flow/mpr_part/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/mpr_part/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Reports
export SKIP_REPORT_METRICS = 1
