# Release 1.2 metal-only ECO of the routed top

# Stage settings
# MECO_EDITS names the netlist edits, and MECO_DIR the folder that the stage builds in. The clock root is
# the core clock multiplexer, the only place where a spare flop's clock path may end. New wire longer
# than MECO_RELAY_LENGTH_UM is relayed, the length at which an x1 spare driver reaches the crosstalk
# bound. New scan links hold MECO_HOLD_MARGIN_PS in shift at FF before routing, the margin of the top's
# own ECO stage.
MECO_EDITS ?= flow/mpr_top_meco/edits.tcl
MECO_DIR ?= $(BUILD)/mpr_top_meco
MECO_CLOCK_ROOT = u_clock_reset.u_core_clock_mux.u_mux
MECO_RELAY_LENGTH_UM = 23
MECO_HOLD_MARGIN_PS = $(ECO_HOLD_MARGIN_PS)
MECO_COUPLING_ROUNDS = 3
MECO_SPEF = $(TOP_FINAL_DIR)/stage.spef

# Stage folders
# Each step saves its database in a folder named by the content of its scripts and the key of the step
# before it, so a rerun starts from the first step that changed. The first key follows release 1.1's
# final stage.
MECO_COMMON = flow/mpr_top_meco/common.tcl
MECO_EDIT_KEY := $(call content-key,$(MECO_COMMON) flow/mpr_top_meco/edit.tcl flow/mpr_top_meco/timing.tcl \
  $(wildcard $(MECO_EDITS)) $(TOP_SDC_FILES),$(TOP_FINAL_KEY) $(MECO_EDITS) $(MECO_CLOCK_ROOT) $(MECO_RELAY_LENGTH_UM))
MECO_EDIT_DIR := $(MECO_DIR)/edit/$(MECO_EDIT_KEY)
MECO_SHIFT_KEY := $(call content-key,$(MECO_COMMON) flow/mpr_top_meco/timing.tcl,$(MECO_EDIT_KEY) $(MECO_HOLD_MARGIN_PS))
MECO_SHIFT_DIR := $(MECO_DIR)/shift/$(MECO_SHIFT_KEY)
MECO_ROUTE_KEY := $(call content-key,$(MECO_COMMON) flow/mpr_top_meco/route.tcl flow/common/coupling_repair.tcl,\
  $(MECO_SHIFT_KEY) $(COUPLING_SPACINGS))
MECO_ROUTE_DIR := $(MECO_DIR)/route/$(MECO_ROUTE_KEY)
MECO_COUPLING_KEY := $(call content-key,scripts/coupling_check.py scripts/coupling.mk,$(MECO_ROUTE_KEY) \
  $(MECO_COUPLING_ROUNDS) $(COUPLING_CHECK))
MECO_COUPLING_DIR := $(MECO_DIR)/coupling/$(MECO_COUPLING_KEY)
MECO_FINAL_KEY := $(call content-key,$(MECO_COMMON) flow/mpr_top_meco/timing.tcl flow/mpr_top_meco/report.tcl \
  $(TOP_BACKEND_CONFIG) $(TOP_REPORT_SCRIPTS) flow/mpr_part/route_check.tcl flow/common/report_cells.tcl,$(MECO_COUPLING_KEY))
MECO_FINAL_DIR := $(MECO_DIR)/final/$(MECO_FINAL_KEY)
MECO_VIEWS_KEY := $(call content-key,flow/mpr_top/views.tcl flow/common/mode_sdc.tcl $(TOP_SDC_FILES),\
  $(MECO_FINAL_KEY) $(PART_HANDOFF_KEY))
MECO_VIEWS_DIR := $(MECO_DIR)/views/$(MECO_VIEWS_KEY)
MECO_FINAL_FILES = $(MECO_FINAL_DIR)/$(TOP_RESULTS)

.PHONY: meco meco-case

# Start database
# meco-start copies release 1.1's final database there and checks it, and the stage never writes it.
MECO_START_DB = $(MECO_DIR)/start/mpr_top.odb

# meco-edit: folder, edits
define meco-edit
	$(call run-layout-script,flow/mpr_top_meco/edit.tcl,$(1)/edit.log,\
	  DB_FILE=$(abspath $(MECO_START_DB)) EDITS_FILE=$(2) OUTPUT_DIR=$(abspath $(1)) \
	  SLOW_LIBS='$(TOP_CORNER_LIBS_slow)' FAST_LIBS='$(TOP_CORNER_LIBS_fast)' SDC_FILE=$(TOP_SDC) \
	  CLOCK_ROOT=$(MECO_CLOCK_ROOT) RELAY_LENGTH_UM=$(MECO_RELAY_LENGTH_UM),^meco:\|Error)
endef

# meco-timing: mode, corners, database, parasitics, SPEF, change record, folder, log, further environment
define meco-timing
	$(call run-layout-script,flow/mpr_top_meco/timing.tcl,$(8),\
	  MODE=$(1) CORNERS='$(2)' DB_FILE=$(abspath $(3)) PARASITICS=$(4) SPEF_FILE=$(abspath $(5)) \
	  CHANGES_FILE=$(abspath $(6)) OUTPUT_DIR=$(abspath $(7)) SDC_FILE=constraints/mpr_top/$(1).sdc \
	  SLOW_LIBS='$(TOP_CORNER_LIBS_slow)' FAST_LIBS='$(TOP_CORNER_LIBS_fast)' PLATFORM_DIR=$(PLATFORM_DIR) $(9),^meco:\|Error)
endef

# meco-route: database, change record, folder, further environment
# The recipe stays one line, so that the crosstalk rounds can run it inside their loop.
meco-route = $(4) DB_FILE=$(abspath $(1)) CHANGES_FILE=$(abspath $(2)) OUTPUT_DIR=$(abspath $(3)) \
  COUPLING_SPACINGS='$(COUPLING_SPACINGS)' BOTTOM_LAYER=$(MECO_BOTTOM_LAYER) TOP_LAYER=$(MECO_TOP_LAYER) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/mpr_top_meco/route.tcl > $(3)/route.log 2>&1 \
  || { grep -e '^meco:' -e 'Error' $(3)/route.log || tail -30 $(3)/route.log; exit 1; }; grep '^meco:' $(3)/route.log

# Routing layers of the top
MECO_BOTTOM_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = *//p' flow/mpr_top/config.mk)
MECO_TOP_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = *//p' flow/mpr_top/config.mk)

# Edits and their checks
# The step sources the edits, checks each spare flop's clock path, splices the flops into chains and relays
# long nets, then times the changed paths in the functional mode on estimated wires.
$(MECO_EDIT_DIR)/done: | meco-start
	@test -f $(MECO_EDITS) || { echo "meco: $(MECO_EDITS) is missing"; exit 1; }
	rm -rf $(MECO_EDIT_DIR)
	mkdir -p $(MECO_EDIT_DIR)
	$(call meco-edit,$(MECO_EDIT_DIR),$(MECO_EDITS))
	$(call meco-timing,func,slow fast,$(MECO_EDIT_DIR)/edit.odb,estimate,$(MECO_SPEF),$(MECO_EDIT_DIR)/changes.tsv,\
	  $(MECO_EDIT_DIR),$(MECO_EDIT_DIR)/timing.log)
	@grep -h "^meco:" $(MECO_EDIT_DIR)/edit.log $(MECO_EDIT_DIR)/timing.log
	touch $@

# Shift hold of the new scan links
$(MECO_SHIFT_DIR)/done: $(MECO_EDIT_DIR)/done
	rm -rf $(MECO_SHIFT_DIR)
	mkdir -p $(MECO_SHIFT_DIR)
	$(call meco-timing,shift,fast,$(MECO_EDIT_DIR)/edit.odb,estimate,$(MECO_SPEF),$(MECO_EDIT_DIR)/changes.tsv,\
	  $(MECO_SHIFT_DIR),$(MECO_SHIFT_DIR)/shift.log,HOLD_MARGIN_PS=$(MECO_HOLD_MARGIN_PS))
	@grep "^meco:" $(MECO_SHIFT_DIR)/shift.log
	touch $@

# Route of the changed nets
$(MECO_ROUTE_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(MECO_ROUTE_DIR)/done: $(MECO_SHIFT_DIR)/done
	rm -rf $(MECO_ROUTE_DIR)
	mkdir -p $(MECO_ROUTE_DIR)
	$(call meco-route,$(MECO_SHIFT_DIR)/shift.odb,$(MECO_SHIFT_DIR)/changes.tsv,$(MECO_ROUTE_DIR))
	touch $@

# Crosstalk estimate of the routed ECO
# The estimate reads each round's extraction and DEF. Nets over the bound are spaced wider and routed
# again, the only repair that frozen cells allow, until none is over or MECO_COUPLING_ROUNDS have run.
$(MECO_COUPLING_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(MECO_COUPLING_DIR)/done: $(MECO_ROUTE_DIR)/done
	rm -rf $(MECO_COUPLING_DIR)
	mkdir -p $(MECO_COUPLING_DIR)
	folder=$(MECO_ROUTE_DIR); round=1; \
	while :; do \
	  list=$(abspath $(MECO_COUPLING_DIR))/round$$round.tsv; \
	  $(COUPLING_CHECK) --level mpr_top --spef $$folder/route.spef --def $$folder/route.def \
	    --liberty $(COUPLING_TOP_LIBS) --over-file $$list > $(MECO_COUPLING_DIR)/round$$round.log 2>&1; \
	  test -f $$list || { tail -5 $(MECO_COUPLING_DIR)/round$$round.log; exit 1; }; \
	  grep "^coupling: .*worst net\|^coupling: PASS\|^coupling: FAIL" $(MECO_COUPLING_DIR)/round$$round.log; \
	  nets=$$(($$(wc -l < $$list) - 1)); \
	  echo "meco: crosstalk round $$round, $$nets nets over the bound"; \
	  if [ $$nets -eq 0 ]; then break; fi; \
	  if [ $$round -gt $(MECO_COUPLING_ROUNDS) ]; then echo "meco: FAIL crosstalk, nets over the bound remain"; exit 1; fi; \
	  mkdir -p $(MECO_COUPLING_DIR)/round$$round; \
	  $(call meco-route,$$folder/route.odb,$(MECO_SHIFT_DIR)/changes.tsv,$(MECO_COUPLING_DIR)/round$$round,\
	    COUPLING_LIST=$$list) || exit 1; \
	  folder=$(MECO_COUPLING_DIR)/round$$round; round=$$((round + 1)); \
	done; \
	cp -p $$folder/route.odb $(MECO_COUPLING_DIR)/mpr_top.odb
	touch $@

# Final database, netlist, GDS and reports
# The flow's final steps run on the ECO's database as their filled input, so the fill stays as routed in
# release 1.1, and merge the partition's GDS as the top's final stage does.
$(MECO_FINAL_DIR)/done: TOOL_THREADS = $(BACKEND_THREADS)
$(MECO_FINAL_DIR)/done: $(MECO_COUPLING_DIR)/done $(PART_FINAL_DIR)/done
	rm -rf $(MECO_FINAL_DIR)
	mkdir -p $(MECO_FINAL_FILES)
	cp $(MECO_COUPLING_DIR)/mpr_top.odb $(MECO_FINAL_FILES)/6_1_fill.odb
	cp $(TOP_FINAL_FILES)/6_final.sdc $(MECO_FINAL_FILES)/5_route.sdc
	cp $(TOP_FINAL_FILES)/6_final.sdc $(MECO_FINAL_FILES)/6_1_fill.sdc
	$(call run-flow,$(MECO_FINAL_DIR),$(TOP_BACKEND_CONFIG),$(TOP_NETLIST),do-6_final.sdc do-6_report do-gds,\
	  $(FLOW_DONT_USE),$(MECO_FINAL_DIR)/flow.log)
	$(call run-layout-script,flow/mpr_part/route_check.tcl,$(MECO_FINAL_DIR)/route.rpt,\
	  DB_FILE=$(abspath $(MECO_FINAL_FILES)/6_final.odb) DRC_FILE=$(abspath $(MECO_FINAL_DIR))/final_drc.rpt,^route:)
	$(call run-cells,$(MECO_FINAL_FILES)/6_final.odb,$(MECO_FINAL_DIR)/final_cells.rpt)
	$(call top-report,$(MECO_FINAL_FILES)/6_final.odb,extracted,$(MECO_FINAL_DIR),slow)
	$(call top-report,$(MECO_FINAL_FILES)/6_final.odb,extracted,$(MECO_FINAL_DIR),fast)
	$(call meco-timing,func,slow fast,$(MECO_FINAL_FILES)/6_final.odb,extracted,$(MECO_FINAL_DIR)/stage.spef,\
	  $(MECO_SHIFT_DIR)/changes.tsv,$(MECO_FINAL_DIR),$(MECO_FINAL_DIR)/func.log)
	$(call meco-timing,shift,fast,$(MECO_FINAL_FILES)/6_final.odb,extracted,$(MECO_FINAL_DIR)/stage.spef,\
	  $(MECO_SHIFT_DIR)/changes.tsv,$(MECO_FINAL_DIR),$(MECO_FINAL_DIR)/shift.log)
	$(call run-layout-script,flow/mpr_top_meco/report.tcl,$(MECO_FINAL_DIR)/summary.rpt,\
	  DB_FILE=$(abspath $(MECO_FINAL_FILES)/6_final.odb) CHANGES_FILE=$(abspath $(MECO_SHIFT_DIR)/changes.tsv) \
	  START_CELLS=$(abspath $(MECO_EDIT_DIR)/start_cells.tsv),^meco:\|Error)
	touch $@

# Hand-off views of the ECO's top
# Each corner's model is written in a session of its own, as for release 1.1's top.
# meco-view: corner, output environment
define meco-view
	$(call run-layout-script,flow/mpr_top/views.tcl,$(MECO_VIEWS_DIR)/$(1).log,\
	  DB_FILE=$(abspath $(MECO_FINAL_FILES)/6_final.odb) LIB_FILES='$(TOP_HANDOFF_LIBS_$(1))' \
	  SPEF_FILE=$(abspath $(MECO_FINAL_DIR)/stage.spef) SDC_FILE=$(TOP_SDC) LIBRARY_NAME=mpr_top_$(1) \
	  MODEL_FILE=$(abspath $(MECO_VIEWS_DIR))/mpr_top_$(1).lib $(2),^views:\|Error)

endef

$(MECO_VIEWS_DIR)/done: $(MECO_FINAL_DIR)/done $(PART_HANDOFF_DIR)/done
	rm -rf $(MECO_VIEWS_DIR)
	mkdir -p $(MECO_VIEWS_DIR)
	$(call meco-view,slow,LEF_FILE=$(abspath $(MECO_VIEWS_DIR))/mpr_top.lef)
	$(call meco-view,typical)
	$(call meco-view,fast)
	$(foreach mode,$(VIEW_MODES),$(call mode-sdc,mpr_top,$(MECO_FINAL_FILES)/6_final.odb,\
	  $(MECO_FINAL_DIR)/stage.spef,$(TOP_HANDOFF_LIBS_slow),$(mode),$(MECO_VIEWS_DIR)))
	@grep -h "^views:" $(MECO_VIEWS_DIR)/*.log
	touch $@

# Whole stage
meco: $(MECO_VIEWS_DIR)/done
	mkdir -p $(MECO_DIR)/final $(MECO_DIR)/views
	cp $(MECO_FINAL_FILES)/6_final.odb $(MECO_DIR)/final/mpr_top.odb
	cp $(MECO_FINAL_FILES)/6_final.def $(MECO_DIR)/final/mpr_top.def
	cp $(MECO_FINAL_FILES)/6_final.gds $(MECO_DIR)/final/mpr_top.gds
	cp $(MECO_FINAL_FILES)/6_final.v $(MECO_DIR)/final/mpr_top.v
	cp $(MECO_FINAL_DIR)/stage.spef $(MECO_DIR)/final/mpr_top.spef
	cp $(TOP_SDC) $(MECO_DIR)/final/mpr_top.sdc
	cp $(MECO_DIR)/final/mpr_top.gds $(MECO_DIR)/final/mpr_top.v $(MECO_DIR)/final/mpr_top.spef $(MECO_DIR)/views/
	cp $(MECO_VIEWS_DIR)/mpr_top.lef $(MECO_VIEWS_DIR)/mpr_top_*.lib $(MECO_VIEWS_DIR)/mpr_top_*.sdc $(MECO_DIR)/views/
	@grep -h "^meco:" $(MECO_EDIT_DIR)/edit.log $(MECO_EDIT_DIR)/timing.log $(MECO_SHIFT_DIR)/shift.log
	@grep -h "^meco:" $(MECO_ROUTE_DIR)/route.log
	@grep -h "^coupling: .*worst net\|^coupling: PASS" $(MECO_COUPLING_DIR)/round*.log | tail -2
	@grep -h "^meco:" $(MECO_FINAL_DIR)/func.log $(MECO_FINAL_DIR)/shift.log $(MECO_FINAL_DIR)/summary.rpt
	@grep -h "^slack:" $(MECO_FINAL_DIR)/slow.rpt $(MECO_FINAL_DIR)/fast.rpt
	@grep -h "^route:" $(MECO_FINAL_DIR)/route.rpt
	@missing=0; for file in mpr_top.gds mpr_top.lef mpr_top.v mpr_top.spef $(foreach corner,$(VIEW_CORNERS),mpr_top_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),mpr_top_$(mode).sdc); do \
	  if [ ! -s $(MECO_DIR)/views/$$file ]; then echo "meco: FAIL, views/$$file is missing or empty"; missing=1; fi; done; \
	  exit $$missing
	@echo "meco: PASS, the ECO's top is in $(MECO_DIR)/final and its views in $(MECO_DIR)/views"

# Gated leaf case
# The edit step runs with the trial edit's spare flop moved to a leaf behind a clock gate, and must stop
# with the flop and the gate named.
MECO_CASE_DIR = $(BUILD)/tests/meco

meco-case: meco-start
	rm -rf $(MECO_CASE_DIR)
	mkdir -p $(MECO_CASE_DIR)
	@echo "meco-case: a spare flop on a leaf behind a clock gate"
	if DB_FILE=$(abspath $(MECO_START_DB)) EDITS_FILE=tests/cases/meco/gated_leaf.tcl OUTPUT_DIR=$(abspath $(MECO_CASE_DIR)) \
	  SLOW_LIBS='$(TOP_CORNER_LIBS_slow)' FAST_LIBS='$(TOP_CORNER_LIBS_fast)' SDC_FILE=$(TOP_SDC) \
	  CLOCK_ROOT=$(MECO_CLOCK_ROOT) RELAY_LENGTH_UM=$(MECO_RELAY_LENGTH_UM) \
	  $(LAYOUT_RUN) flow/mpr_top_meco/edit.tcl > $(MECO_CASE_DIR)/gated_leaf.log 2>&1; then \
	  grep "^meco:" $(MECO_CASE_DIR)/gated_leaf.log; echo "meco-case: FAIL, the stage passed the gated leaf"; exit 1; fi
	@grep "^meco:" $(MECO_CASE_DIR)/gated_leaf.log
	@grep -q '^meco: FAIL clock: spare_2_sdfh_a hangs on clknet_0__08319_ behind clock gate clockgate\$$_17 ' \
	  $(MECO_CASE_DIR)/gated_leaf.log || { echo "meco-case: FAIL, the flop and its gate were not named"; exit 1; }
	@echo "meco-case: PASS, the stage refused the spare flop behind clockgate\$$_17"

# Picture of the ECO's top
# Drawn as release 1.1's top is, and cut to 400 pixels and 16 colours for the documents.
.PHONY: pictures-meco

pictures-meco: meco
	@command -v magick > /dev/null || { echo "pictures-meco: install the imagemagick package"; exit 1; }
	LEF_FILES='$(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(MPR_PART_LEF)' \
	  DEF_FILE=$(MECO_DIR)/final/mpr_top.def IMAGE_FILE=$(abspath $(MECO_DIR))/mpr_top_meco.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/mpr_top/picture.tcl \
	  > $(MECO_DIR)/picture.log 2>&1 || { tail -20 $(MECO_DIR)/picture.log; exit 1; }
	magick $(MECO_DIR)/mpr_top_meco.png -resize 400x -colors 16 -strip doc/images/mpr_top_meco.png
