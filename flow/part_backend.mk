# Partition back end

# Read the flow once, also where a makefile takes in top.mk beside this file
ifeq ($(filter flow/flow.mk,$(MAKEFILE_LIST)),)
include flow/flow.mk
endif

BACKEND_THREADS ?= 8
PART_BACKEND_CONFIG = flow/$(PART_MODULE)/backend.mk
PART_SRAM_LIB = $(BANK_LIB)
PART_SRAM_LEF = $(BANK_LEF)
PART_CORNER_LIBS_slow = $(SLOW_LIBS) $(PART_SRAM_LIB)
PART_CORNER_LIBS_typical = $(TYPICAL_LIBS) $(PART_SRAM_LIB)
PART_CORNER_LIBS_fast = $(FAST_LIBS) $(PART_SRAM_LIB)
PART_REPORT_SCRIPTS = flow/mpr_part/stage_report.tcl flow/common/write_def.tcl

# Back-end stage folders
PART_CTS_SCRIPTS = $(call part-settings,backend) flow/mpr_part/bank_tracks.tcl flow/mpr_part/cts.tcl flow/mpr_part/post_cts.tcl \
  flow/mpr_part/pdn.tcl flow/common/scan_reorder.tcl flow/common/clock_leaf_rails.tcl
PART_CTS_KEY := $(call content-key,$(PART_CTS_SCRIPTS) $(PART_REPORT_SCRIPTS) $(PART_SDC_FILES),$(PART_PLACE_KEY))
PART_CTS_DIR := $(BUILD)/$(PART_LEVEL)/cts/$(PART_CTS_KEY)
PART_ROUTE_SCRIPTS = flow/common/congestion.tcl flow/common/wire_rule.tcl flow/mpr_part/route_check.tcl
PART_ROUTE_KEY := $(call content-key,$(PART_ROUTE_SCRIPTS),$(PART_CTS_KEY))
PART_ROUTE_DIR := $(BUILD)/$(PART_LEVEL)/route/$(PART_ROUTE_KEY)
PART_ECO_SCRIPTS = flow/mpr_part/eco.tcl flow/common/coupling_repair.tcl flow/common/eco_route.tcl \
  scripts/coupling_check.py scripts/coupling.mk
PART_ECO_KEY := $(call content-key,$(PART_ECO_SCRIPTS),$(PART_ROUTE_KEY) $(COUPLING_ECO_ROUNDS) $(COUPLING_SPACINGS) $(FLOW_DONT_USE))
PART_ECO_DIR := $(BUILD)/$(PART_LEVEL)/eco/$(PART_ECO_KEY)
PART_FINAL_SCRIPTS = flow/common/picture.tcl flow/common/report_cells.tcl
PART_FINAL_KEY := $(call content-key,$(PART_FINAL_SCRIPTS),$(PART_ECO_KEY))
PART_FINAL_DIR := $(BUILD)/$(PART_LEVEL)/final/$(PART_FINAL_KEY)

# Hand-off view margins
# The model lumps each input's wire to its first buffer into the pin's capacitance, which at the top
# reads up to about 8 ps later data than the routed wire does. Hold checks therefore carry 9 ps and setup
# checks 1 ps, and make abstract-timing holds the result to flat timing.
VIEW_SETUP_MARGIN = 1
VIEW_HOLD_MARGIN = 9
PART_HANDOFF_KEY := $(call content-key,flow/mpr_part/handoff_views.tcl scripts/view_margin.py,\
  $(PART_FINAL_KEY) $(VIEW_SETUP_MARGIN) $(VIEW_HOLD_MARGIN))
PART_HANDOFF_DIR := $(BUILD)/$(PART_LEVEL)/handoff/$(PART_HANDOFF_KEY)

.PHONY: cts-part route-part eco-part final-part views-part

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
	@grep -h "^slack:\|^clock:.*insertion\|^clock:.*flop mean\|^clock:.*worst" $(1)/slow.rpt $(1)/typical.rpt $(1)/fast.rpt
endef

# Clock tree
# The folder starts from the placed database and runs the tree stage, whose hooks build the tree, hang the
# banks on it, read the constraints again and repair setup and hold.
cts-part: $(PART_CTS_DIR)/done
	@mkdir -p $(BUILD)/$(PART_LEVEL)/cts
	cp $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.def $(BUILD)/$(PART_LEVEL)/cts/$(PART_MODULE).def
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

# Global route
# The folder starts from the tree's database. The global route and its repairs run first, and the run
# stops there when any gcell overflows, so the congestion is read before detailed routing starts.
$(PART_ROUTE_DIR)/grt.done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_ROUTE_DIR)/grt.done: $(PART_CTS_DIR)/done
	rm -rf $(PART_ROUTE_DIR)
	mkdir -p $(PART_ROUTE_DIR)/$(PART_RESULTS)
	cp -p $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.sdc \
	  $(PART_ROUTE_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_ROUTE_DIR),$(PART_BACKEND_CONFIG),$(PART_NETLIST),do-5_1_grt,\
	  $(FLOW_DONT_USE),$(PART_ROUTE_DIR)/grt.log)
	$(call run-layout-script,flow/common/congestion.tcl,$(PART_ROUTE_DIR)/congestion.rpt,\
	  ROUTE_LAYERS="M2 M3 M4 M5 M6" DB_FILE=$(abspath $(PART_ROUTE_DIR)/$(PART_RESULTS)/5_1_grt.odb) LOG_FILE=$(PART_ROUTE_DIR)/grt.log \
	  GUIDE_FILE=$(PART_ROUTE_DIR)/$(PART_RESULTS)/route.guide,^congestion:)
	@grep -h "^congestion:" $(PART_ROUTE_DIR)/congestion.rpt
	@if grep -q "^congestion: FAIL" $(PART_ROUTE_DIR)/congestion.rpt; then \
	  echo "route: global route overflows, see $(PART_ROUTE_DIR)/congestion.rpt"; exit 1; fi
	touch $@

# Detailed route
# Fillers go in after the route, in every free site of every row.
route-part: $(PART_ROUTE_DIR)/done
	@mkdir -p $(BUILD)/$(PART_LEVEL)/route
	cp $(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.def $(BUILD)/$(PART_LEVEL)/route/$(PART_MODULE).def
	@grep -h "^congestion:" $(PART_ROUTE_DIR)/congestion.rpt
	@grep -h "^route:" $(PART_ROUTE_DIR)/route.rpt
	$(call part-summary,$(PART_ROUTE_DIR))

$(PART_ROUTE_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_ROUTE_DIR)/done: $(PART_ROUTE_DIR)/grt.done
	$(call run-flow,$(PART_ROUTE_DIR),$(PART_BACKEND_CONFIG),$(PART_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	  $(FLOW_DONT_USE),$(PART_ROUTE_DIR)/route.log)
	$(call run-def,$(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb,$(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.def)
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(PART_ROUTE_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb) \
	  DRC_FILE=$(abspath $(PART_ROUTE_DIR))/route_drc.rpt,^route:)
	$(call part-report,$(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb,extracted,$(PART_ROUTE_DIR),slow)
	$(call part-report,$(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb,extracted,$(PART_ROUTE_DIR),typical)
	$(call part-report,$(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.odb,extracted,$(PART_ROUTE_DIR),fast)
	touch $@

# ECO on the routed database
# The nets over the crosstalk bound are repaired on the extracted routed wires, in the rounds of
# coupling-eco, and only the touched nets are routed again.
eco-part: $(PART_ECO_DIR)/done
	@grep -h "^eco:" $(PART_ECO_DIR)/eco.log
	@grep -h "^route:" $(PART_ECO_DIR)/route.rpt

$(PART_ECO_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_ECO_DIR)/done: $(PART_ROUTE_DIR)/done
	rm -rf $(PART_ECO_DIR)
	mkdir -p $(PART_ECO_DIR)
	{ $(call coupling-eco,$(PART_MODULE),$(PART_ECO_DIR),$(PART_ROUTE_DIR),$(PART_RESULTS),flow/mpr_part/eco.tcl,\
	  $(PART_CORNER_LIBS_fast),LIB_FILES='$(PART_CORNER_LIBS_slow)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  FILL_CELLS='$(ECO_FILL_CELLS)' DONT_USE_CELLS='$(FLOW_DONT_USE)'); } > $(PART_ECO_DIR)/eco.log 2>&1 \
	  || { tail -30 $(PART_ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(PART_ECO_DIR)/eco.log
	cp -p $(PART_ROUTE_DIR)/$(PART_RESULTS)/5_route.sdc $(PART_ECO_DIR)/5_route.sdc
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(PART_ECO_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(PART_ECO_DIR)/5_route.odb) DRC_FILE=$(abspath $(PART_ECO_DIR))/eco_check_drc.rpt,^route:)
	touch $@

# Final database, netlist and GDS
# The final stage writes the DEF, the netlist and the SPEF of the routed partition and streams its GDS.
PART_FINAL_LEFS = $(PLATFORM_LEFS) $(PART_SRAM_LEF)

final-part: $(PART_FINAL_DIR)/done
	@mkdir -p $(BUILD)/$(PART_LEVEL)/final
	cp $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.def $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).def
	cp $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.gds $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).gds
	cp $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.v $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).v
	cp $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).odb
	cp $(PART_NETLIST) $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE)_synth.v
	cp $(PART_FINAL_DIR)/stage.spef $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).spef
	cp $(PART_SDC) $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).sdc
	@grep -h "^route:\|^cells:\|^vt:\|^utilization" $(PART_FINAL_DIR)/route.rpt $(PART_FINAL_DIR)/final_cells.rpt
	$(call part-summary,$(PART_FINAL_DIR))

$(PART_FINAL_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_FINAL_DIR)/done: $(PART_ECO_DIR)/done
	rm -rf $(PART_FINAL_DIR)
	mkdir -p $(PART_FINAL_DIR)/$(PART_RESULTS)
	cp -p $(PART_ECO_DIR)/5_route.odb $(PART_ECO_DIR)/5_route.sdc $(PART_FINAL_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_FINAL_DIR),$(PART_BACKEND_CONFIG),$(PART_NETLIST),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	  $(FLOW_DONT_USE),$(PART_FINAL_DIR)/flow.log)
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(PART_FINAL_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb) \
	  DRC_FILE=$(abspath $(PART_FINAL_DIR))/final_drc.rpt,^route:)
	$(call run-cells,$(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb,$(PART_FINAL_DIR)/final_cells.rpt)
	$(call part-report,$(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb,extracted,$(PART_FINAL_DIR),slow)
	$(call part-report,$(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb,extracted,$(PART_FINAL_DIR),typical)
	$(call part-report,$(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb,extracted,$(PART_FINAL_DIR),fast)
	LEF_FILES='$(PART_FINAL_LEFS)' DEF_FILE=$(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.def \
	  IMAGE_FILE=$(PART_FINAL_DIR)/$(PART_MODULE)_final.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/picture.tcl > $(PART_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PART_FINAL_DIR)/picture.log; exit 1; }
	touch $@

# Views for the top
# Each corner's Liberty is written in a session of its own from the final SPEF, since a session with
# several corners gives every view the slow corner's clock-to-output. The views keep the derates, which
# the timer applies to the model's checks, and carry the margins above. The top's back end, its sign-off,
# its hand-off views and the project's checks all read them, and the slow session writes the LEF.
PART_VIEW_SPEF = $(PART_FINAL_DIR)/stage.spef

# part-view: script, folder, corner, model file, output environment
define part-view
	$(call run-layout-script,$(1),$(2)/$(3).log,\
	  DB_FILE=$(abspath $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.odb) LIB_FILES='$(PART_CORNER_LIBS_$(3))' \
	  SPEF_FILE=$(abspath $(PART_VIEW_SPEF)) SDC_FILE=$(PART_SDC) LIBRARY_NAME=$(PART_MODULE)_$(3) \
	  MODEL_FILE=$(abspath $(4)) $(5),^views:\|Error)

endef

# handoff-view: corner, output environment
# The timer writes each model into raw/, and the margins are added on the way to the view.
define handoff-view
	$(call part-view,flow/mpr_part/handoff_views.tcl,$(PART_HANDOFF_DIR),$(1),$(PART_HANDOFF_DIR)/raw/$(PART_MODULE)_$(1).lib,$(2))
	python3 scripts/view_margin.py --lib $(PART_HANDOFF_DIR)/raw/$(PART_MODULE)_$(1).lib --out $(PART_HANDOFF_DIR)/$(PART_MODULE)_$(1).lib \
	  --setup $(VIEW_SETUP_MARGIN) --hold $(VIEW_HOLD_MARGIN) >> $(PART_HANDOFF_DIR)/$(1).log \
	  || { tail -3 $(PART_HANDOFF_DIR)/$(1).log; exit 1; }

endef

views-part: final-part $(PART_HANDOFF_DIR)/done
	cp $(PART_HANDOFF_DIR)/$(PART_MODULE).lef $(PART_HANDOFF_DIR)/$(PART_MODULE)_*.lib $(BUILD)/$(PART_LEVEL)/final/
	@grep -h "^views:\|^view-margin:" $(PART_HANDOFF_DIR)/*.log

$(PART_HANDOFF_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(PART_HANDOFF_DIR)/done: $(PART_FINAL_DIR)/done
	rm -rf $(PART_HANDOFF_DIR)
	mkdir -p $(PART_HANDOFF_DIR)/raw
	$(call handoff-view,slow,LEF_FILE=$(abspath $(PART_HANDOFF_DIR))/$(PART_MODULE).lef)
	$(call handoff-view,typical)
	$(call handoff-view,fast)
	touch $@
