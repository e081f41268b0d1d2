# Top back end

TOP_BACKEND_CONFIG = flow/$(TOP_MODULE)/backend.mk
TOP_CORNER_LIBS_slow = $(SLOW_LIBS) $(STAGING_LIBS) $(MPR_PART_SLOW_LIB)
TOP_CORNER_LIBS_typical = $(TYPICAL_LIBS) $(STAGING_LIBS) $(MPR_PART_TYPICAL_LIB)
TOP_CORNER_LIBS_fast = $(FAST_LIBS) $(STAGING_LIBS) $(MPR_PART_FAST_LIB)
TOP_REPORT_SCRIPTS = flow/mpr_top/stage_report.tcl flow/common/write_def.tcl

# Partition inputs
# The partition's GDS is merged into the top's, and the core tree is balanced against the partition's
# own mean flop insertion from its tree's root at the slow corner, read from its final report when the
# recipe runs.
export MPR_PART_GDS = $(abspath $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.gds)
export PART_CLOCK_MEAN_PS = $(shell sed -n 's/^clock: slow flop mean from the root \([0-9.]*\) ps.*/\1/p' $(PART_FINAL_DIR)/slow.rpt 2>/dev/null)

# Back-end stage folders
TOP_CTS_SCRIPTS = $(call top-settings,backend) flow/mpr_top/cts.tcl flow/mpr_top/post_cts.tcl flow/common/scan_reorder.tcl \
  flow/common/clock_leaf_rails.tcl
TOP_CTS_KEY := $(call content-key,$(TOP_CTS_SCRIPTS) $(TOP_REPORT_SCRIPTS) $(TOP_SDC_FILES),$(TOP_PLACE_KEY) $(PART_FINAL_KEY))
TOP_CTS_DIR := $(BUILD)/$(TOP_LEVEL)/cts/$(TOP_CTS_KEY)
TOP_ROUTE_SCRIPTS = flow/common/congestion.tcl flow/common/wire_rule.tcl flow/common/last_route.tcl flow/mpr_part/route_check.tcl
TOP_ROUTE_KEY := $(call content-key,$(TOP_ROUTE_SCRIPTS),$(TOP_CTS_KEY))
TOP_ROUTE_DIR := $(BUILD)/$(TOP_LEVEL)/route/$(TOP_ROUTE_KEY)
TOP_ECO_SCRIPTS = flow/mpr_top/eco.tcl flow/common/coupling_repair.tcl flow/common/eco_route.tcl \
  scripts/coupling_check.py scripts/coupling.mk
# The sign-off read a shift hold of -0.1 fs at FF on a command input that the stage's own timing passed
# with 2 ps, so the stage repairs hold to 5 ps.
ECO_HOLD_MARGIN_PS ?= 5
ECO_SETUP_MARGIN_PS ?= 0
TOP_ECO_KEY := $(call content-key,$(TOP_ECO_SCRIPTS),$(TOP_ROUTE_KEY) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) \
  $(COUPLING_ECO_ROUNDS) $(COUPLING_SPACINGS) $(FLOW_DONT_USE))
TOP_ECO_DIR := $(BUILD)/$(TOP_LEVEL)/eco/$(TOP_ECO_KEY)
TOP_FINAL_SCRIPTS = flow/mpr_top/picture.tcl flow/common/report_cells.tcl flow/mpr_top/layer_rc.tcl
TOP_FINAL_KEY := $(call content-key,$(TOP_FINAL_SCRIPTS),$(TOP_ECO_KEY))
TOP_FINAL_DIR := $(BUILD)/$(TOP_LEVEL)/final/$(TOP_FINAL_KEY)

.PHONY: cts-top route-top eco-top final-top

# top-report: database, parasitics, folder, corner
define top-report
	$(call run-layout-script,flow/mpr_top/stage_report.tcl,$(3)/$(4).rpt,\
	  PART_CLOCK_MEAN_PS=$$(sed -n 's/^clock: $(4) flop mean from the root \([0-9.]*\) ps.*/\1/p' $(PART_FINAL_DIR)/$(4).rpt) \
	  DB_FILE=$(abspath $(1)) LIB_FILES='$(TOP_CORNER_LIBS_$(4))' CORNER_NAME=$(4) SDC_FILE=$(TOP_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(2) SPEF_FILE=$(abspath $(3))/stage.spef,^report:\|Error)
endef

# top-summary: folder
define top-summary
	@grep -h "^slack:\|^clock:" $(1)/slow.rpt $(1)/fast.rpt
endef

# Clock tree
cts-top: $(TOP_CTS_DIR)/done
	@mkdir -p $(BUILD)/$(TOP_LEVEL)/cts
	cp $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.def $(BUILD)/$(TOP_LEVEL)/cts/$(TOP_MODULE).def
	@grep -h "^cts:" $(TOP_CTS_DIR)/flow.log
	$(call top-summary,$(TOP_CTS_DIR))

$(TOP_CTS_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(TOP_CTS_DIR)/done: $(TOP_PLACE_DIR)/done $(PART_FINAL_DIR)/done
	rm -rf $(TOP_CTS_DIR)
	mkdir -p $(TOP_CTS_DIR)/$(TOP_RESULTS)
	cp -p $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.sdc \
	  $(TOP_CTS_DIR)/$(TOP_RESULTS)/
	$(call run-flow,$(TOP_CTS_DIR),$(TOP_BACKEND_CONFIG),$(TOP_NETLIST),do-4_1_cts do-4_cts,\
	  $(FLOW_DONT_USE),$(TOP_CTS_DIR)/flow.log)
	$(call run-def,$(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb,$(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.def)
	$(call top-report,$(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb,placement,$(TOP_CTS_DIR),slow)
	$(call top-report,$(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb,placement,$(TOP_CTS_DIR),fast)
	touch $@

# Global route
# The run stops when any gcell overflows, so the congestion is read before detailed routing starts.
$(TOP_ROUTE_DIR)/grt.done: TOOL_THREADS = $(BACKEND_THREADS)
$(TOP_ROUTE_DIR)/grt.done: $(TOP_CTS_DIR)/done
	rm -rf $(TOP_ROUTE_DIR)
	mkdir -p $(TOP_ROUTE_DIR)/$(TOP_RESULTS)
	cp -p $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.sdc \
	  $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/
	$(call run-flow,$(TOP_ROUTE_DIR),$(TOP_BACKEND_CONFIG),$(TOP_NETLIST),do-5_1_grt,\
	  $(FLOW_DONT_USE),$(TOP_ROUTE_DIR)/grt.log)
	$(call run-layout-script,flow/common/congestion.tcl,$(TOP_ROUTE_DIR)/congestion.rpt,\
	  ROUTE_LAYERS="M2 M3 M4 M5 M6 M7" DB_FILE=$(abspath $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_1_grt.odb) \
	  LOG_FILE=$(TOP_ROUTE_DIR)/grt.log GUIDE_FILE=$(TOP_ROUTE_DIR)/$(TOP_RESULTS)/route.guide,^congestion:)
	@grep -h "^congestion:" $(TOP_ROUTE_DIR)/congestion.rpt
	@if grep -q "^congestion: FAIL" $(TOP_ROUTE_DIR)/congestion.rpt; then \
	  echo "route: global route overflows, see $(TOP_ROUTE_DIR)/congestion.rpt"; exit 1; fi
	touch $@

# Detailed route
route-top: $(TOP_ROUTE_DIR)/done
	@mkdir -p $(BUILD)/$(TOP_LEVEL)/route
	cp $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.def $(BUILD)/$(TOP_LEVEL)/route/$(TOP_MODULE).def
	@grep -h "^congestion:" $(TOP_ROUTE_DIR)/congestion.rpt
	@grep -h "^route:" $(TOP_ROUTE_DIR)/route.rpt
	$(call top-summary,$(TOP_ROUTE_DIR))

$(TOP_ROUTE_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(TOP_ROUTE_DIR)/done: $(TOP_ROUTE_DIR)/grt.done
	$(call run-flow,$(TOP_ROUTE_DIR),$(TOP_BACKEND_CONFIG),$(TOP_NETLIST),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	  $(FLOW_DONT_USE),$(TOP_ROUTE_DIR)/route.log)
	$(call run-def,$(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.def)
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(TOP_ROUTE_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.odb) \
	  DRC_FILE=$(abspath $(TOP_ROUTE_DIR))/route_drc.rpt,^route:)
	$(call top-report,$(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.odb,extracted,$(TOP_ROUTE_DIR),slow)
	$(call top-report,$(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.odb,extracted,$(TOP_ROUTE_DIR),fast)
	touch $@

# ECO on the routed database
# The nets over the crosstalk bound and the last timing misses are repaired on the extracted routed wires,
# in the rounds of coupling-eco, and only the touched nets are routed again. With nothing to repair the
# database passes through unchanged. ECO_HOLD_MARGIN_PS and ECO_SETUP_MARGIN_PS set the margins that the
# stage repairs to. The partition's final reports give its flops' clock arrivals, from which the stage
# derives the margins of the AXI and command ports.
eco-top: $(TOP_ECO_DIR)/done
	@grep -h "^eco:" $(TOP_ECO_DIR)/eco.log
	@grep -h "^route:" $(TOP_ECO_DIR)/route.rpt

$(TOP_ECO_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(TOP_ECO_DIR)/done: $(TOP_ROUTE_DIR)/done
	rm -rf $(TOP_ECO_DIR)
	mkdir -p $(TOP_ECO_DIR)
	{ $(call coupling-eco,$(TOP_MODULE),$(TOP_ECO_DIR),$(TOP_ROUTE_DIR),$(TOP_RESULTS),flow/mpr_top/eco.tcl,\
	  $(TOP_CORNER_LIBS_fast),SLOW_LIBS='$(TOP_CORNER_LIBS_slow)' FAST_LIBS='$(TOP_CORNER_LIBS_fast)' \
	  SDC_FILE=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS='$(ECO_FILL_CELLS)' \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) PART_SLOW_REPORT=$(abspath $(PART_FINAL_DIR))/slow.rpt \
	  PART_FAST_REPORT=$(abspath $(PART_FINAL_DIR))/fast.rpt); } > $(TOP_ECO_DIR)/eco.log 2>&1 \
	  || { tail -30 $(TOP_ECO_DIR)/eco.log; exit 1; }
	@grep "^eco:" $(TOP_ECO_DIR)/eco.log
	cp -p $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.sdc $(TOP_ECO_DIR)/5_route.sdc
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(TOP_ECO_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(TOP_ECO_DIR)/5_route.odb) DRC_FILE=$(abspath $(TOP_ECO_DIR))/eco_check_drc.rpt,^route:)
	touch $@

# Final database, netlist and GDS
final-top: $(TOP_FINAL_DIR)/done synth-top
	@mkdir -p $(BUILD)/$(TOP_LEVEL)/final
	cp $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.def $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).def
	cp $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.gds $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).gds
	cp $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.v $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).v
	cp $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).odb
	cp $(TOP_ROUTE_DIR)/$(TOP_RESULTS)/5_route.odb $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE)_eco_start.odb
	cp $(TOP_FINAL_DIR)/stage.spef $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).spef
	cp $(TOP_SDC) $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).sdc
	@grep -h "^route:\|^cells:\|^vt:\|^utilization" $(TOP_FINAL_DIR)/route.rpt $(TOP_FINAL_DIR)/final_cells.rpt
	$(call top-summary,$(TOP_FINAL_DIR))

$(TOP_FINAL_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(TOP_FINAL_DIR)/done: $(TOP_ECO_DIR)/done
	rm -rf $(TOP_FINAL_DIR)
	mkdir -p $(TOP_FINAL_DIR)/$(TOP_RESULTS)
	cp -p $(TOP_ECO_DIR)/5_route.odb $(TOP_ECO_DIR)/5_route.sdc $(TOP_FINAL_DIR)/$(TOP_RESULTS)/
	$(call run-flow,$(TOP_FINAL_DIR),$(TOP_BACKEND_CONFIG),$(TOP_NETLIST),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	  $(FLOW_DONT_USE),$(TOP_FINAL_DIR)/flow.log)
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(TOP_FINAL_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb) \
	  DRC_FILE=$(abspath $(TOP_FINAL_DIR))/final_drc.rpt,^route:)
	$(call run-cells,$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL_DIR)/final_cells.rpt)
	$(call top-report,$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb,extracted,$(TOP_FINAL_DIR),slow)
	$(call top-report,$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.odb,extracted,$(TOP_FINAL_DIR),fast)
	LEF_FILES='$(PLATFORM_LEFS) $(STAGING_LEFS) $(MPR_PART_LEF)' \
	  DEF_FILE=$(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.def IMAGE_FILE=$(TOP_FINAL_DIR)/$(TOP_MODULE)_final.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/mpr_top/picture.tcl \
	  > $(TOP_FINAL_DIR)/picture.log 2>&1 || { tail -20 $(TOP_FINAL_DIR)/picture.log; exit 1; }
	touch $@
