# Partition back end

ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

BACKEND_THREADS ?= 8
PART_BACKEND_CONFIG = flow/mpr_part/backend.mk
PART_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
PART_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PART_CORNER_LIBS_slow = $(SLOW_LIBS) $(PART_SRAM_LIB)
PART_CORNER_LIBS_typical = $(TYPICAL_LIBS) $(PART_SRAM_LIB)
PART_CORNER_LIBS_fast = $(FAST_LIBS) $(PART_SRAM_LIB)
PART_REPORT_SCRIPTS = flow/mpr_part/stage_report.tcl flow/common/write_def.tcl

# Back-end stage folders
PART_CTS_SCRIPTS = $(PART_BACKEND_CONFIG) flow/mpr_part/cts.tcl flow/mpr_part/post_cts.tcl
PART_CTS_KEY := $(call content-key,$(PART_CTS_SCRIPTS) $(PART_REPORT_SCRIPTS) $(PART_SDC_FILES),$(PART_PLACE_KEY))
PART_CTS_DIR := $(BUILD)/mpr_part/cts/$(PART_CTS_KEY)
PART_ROUTE_SCRIPTS = flow/mpr_part/congestion.tcl
PART_ROUTE_KEY := $(call content-key,$(PART_ROUTE_SCRIPTS),$(PART_CTS_KEY))
PART_ROUTE_DIR := $(BUILD)/mpr_part/route/$(PART_ROUTE_KEY)
PART_FINAL_SCRIPTS = flow/common/picture.tcl
PART_FINAL_KEY := $(call content-key,$(PART_FINAL_SCRIPTS),$(PART_ROUTE_KEY))
PART_FINAL_DIR := $(BUILD)/mpr_part/final/$(PART_FINAL_KEY)
PART_VIEWS_KEY := $(call content-key,flow/mpr_part/views.tcl,$(PART_FINAL_KEY))
PART_VIEWS_DIR := $(BUILD)/mpr_part/views/$(PART_VIEWS_KEY)

.PHONY: cts-part route-part final-part views-part

# part-report: database, parasitics, folder, corner
# Each corner is timed in a session of its own. An extracted stage writes its SPEF once and every corner
# reads it.
define part-report
	$(call run-layout-script,flow/mpr_part/stage_report.tcl,$(3)/$(4).rpt,\
	  DB_FILE=$(abspath $(1)) LIB_FILES='$(PART_CORNER_LIBS_$(4))' CORNER_NAME=$(4) SDC_FILE=$(PART_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) SPEF_FILE=$(abspath $(3))/stage.spef,^report:\|Error)
endef

# part-summary: folder
define part-summary
	@grep -h "^slack:\|^clock:.*insertion\|^clock:.*slew\|^clock:.*bank" $(1)/slow.rpt $(1)/typical.rpt $(1)/fast.rpt
endef

# Clock tree
# The folder starts from the placed database and runs the tree stage, whose hooks build the tree, hang the
# banks on it, read the constraints again and repair setup and hold.
cts-part: $(PART_CTS_DIR)/done
	@mkdir -p $(BUILD)/mpr_part/cts
	cp $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.def $(BUILD)/mpr_part/cts/mpr_part.def
	@grep -h "^cts:" $(PART_CTS_DIR)/flow.log
	$(call part-summary,$(PART_CTS_DIR))

$(PART_CTS_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_CTS_DIR)/done: $(PART_PLACE_DIR)/done
	rm -rf $(PART_CTS_DIR)
	mkdir -p $(PART_CTS_DIR)/$(PART_RESULTS)
	cp -p $(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb $(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.sdc \
	  $(PART_CTS_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_CTS_DIR),$(PART_BACKEND_CONFIG),$(PART_NETLIST),do-4_1_cts do-4_cts,\
	  $(FLOW_DONT_USE),$(PART_CTS_DIR)/flow.log)
	$(call run-def,$(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb,$(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.def)
	$(call part-report,$(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb,placement,$(PART_CTS_DIR),slow)
	$(call part-report,$(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb,placement,$(PART_CTS_DIR),typical)
	$(call part-report,$(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb,placement,$(PART_CTS_DIR),fast)
	touch $@
