# Hand-off views of both levels

VIEWS_DIR = $(BUILD)/views/$(ENGINE)
VIEW_MODES = func shift capture
VIEW_CORNERS = slow typical fast

# View folders
# The partition's mode constraints follow its views, and the top's views follow its final stage and the
# partition views that it was timed with.
PART_SDC_KEY := $(call content-key,flow/common/mode_sdc.tcl $(PART_SDC_FILES),$(PART_HANDOFF_KEY))
PART_SDC_DIR := $(BUILD)/$(PART_LEVEL)/sdc/$(PART_SDC_KEY)
TOP_VIEWS_KEY := $(call content-key,flow/mpr_top/views.tcl flow/common/mode_sdc.tcl $(TOP_SDC_FILES),\
  $(TOP_FINAL_KEY) $(PART_HANDOFF_KEY))
TOP_VIEWS_DIR := $(BUILD)/$(TOP_LEVEL)/views/$(TOP_VIEWS_KEY)
PART_FINAL_FILES = $(PART_FINAL_DIR)/$(PART_RESULTS)
TOP_FINAL_FILES = $(TOP_FINAL_DIR)/$(TOP_RESULTS)

.PHONY: views views-handoff

# mode-sdc: level, database, SPEF, slow libraries, mode, folder
define mode-sdc
	$(call run-layout-script,flow/common/mode_sdc.tcl,$(6)/$(1)_$(5).log,\
	  DB_FILE=$(abspath $(2)) SPEF_FILE=$(abspath $(3)) LIB_FILES='$(4)' MODE=$(5) \
	  SDC_FILE=constraints/$(1)/$(5).sdc OUTPUT_FILE=$(abspath $(6))/$(1)_$(5).sdc,^views:\|Error)

endef

# Partition constraints by mode
$(PART_SDC_DIR)/done: $(PART_HANDOFF_DIR)/done
	rm -rf $(PART_SDC_DIR)
	mkdir -p $(PART_SDC_DIR)
	$(foreach mode,$(VIEW_MODES),$(call mode-sdc,$(PART_MODULE),$(PART_FINAL_FILES)/6_final.odb,\
	  $(PART_FINAL_DIR)/stage.spef,$(PART_CORNER_LIBS_slow),$(mode),$(PART_SDC_DIR)))
	@grep -h "^views:" $(PART_SDC_DIR)/*.log
	touch $@

# top-view: corner, output environment
# Each corner's model is written in a session of its own, with the partition's hand-off model of the same
# corner.
TOP_HANDOFF_LIBS_slow = $(SLOW_LIBS) $(STAGING_LIBS) $(PART_HANDOFF_DIR)/$(PART_MODULE)_slow.lib
TOP_HANDOFF_LIBS_typical = $(TYPICAL_LIBS) $(STAGING_LIBS) $(PART_HANDOFF_DIR)/$(PART_MODULE)_typical.lib
TOP_HANDOFF_LIBS_fast = $(FAST_LIBS) $(STAGING_LIBS) $(PART_HANDOFF_DIR)/$(PART_MODULE)_fast.lib

define top-view
	$(call run-layout-script,flow/mpr_top/views.tcl,$(TOP_VIEWS_DIR)/$(1).log,\
	  DB_FILE=$(abspath $(TOP_FINAL_FILES)/6_final.odb) LIB_FILES='$(TOP_HANDOFF_LIBS_$(1))' \
	  SPEF_FILE=$(abspath $(TOP_FINAL_DIR)/stage.spef) SDC_FILE=$(TOP_SDC) LIBRARY_NAME=$(TOP_MODULE)_$(1) \
	  MODEL_FILE=$(abspath $(TOP_VIEWS_DIR))/$(TOP_MODULE)_$(1).lib $(2),^views:\|Error)

endef

# Top views
$(TOP_VIEWS_DIR)/done: $(TOP_FINAL_DIR)/done $(PART_HANDOFF_DIR)/done
	rm -rf $(TOP_VIEWS_DIR)
	mkdir -p $(TOP_VIEWS_DIR)
	$(call top-view,slow,LEF_FILE=$(abspath $(TOP_VIEWS_DIR))/$(TOP_MODULE).lef)
	$(call top-view,typical)
	$(call top-view,fast)
	$(foreach mode,$(VIEW_MODES),$(call mode-sdc,$(TOP_MODULE),$(TOP_FINAL_FILES)/6_final.odb,\
	  $(TOP_FINAL_DIR)/stage.spef,$(TOP_HANDOFF_LIBS_slow),$(mode),$(TOP_VIEWS_DIR)))
	@grep -h "^views:" $(TOP_VIEWS_DIR)/*.log
	touch $@

# Hand-off folder
# Every view is copied from the stage folders of one build, and the chain description is traced again
# from the same netlists, so the folder never mixes two runs.
HANDOFF_PART = $(VIEWS_DIR)/$(PART_MODULE)
HANDOFF_TOP = $(VIEWS_DIR)/$(TOP_MODULE)
HANDOFF_SCAN = $(VIEWS_DIR)/scan_chains

views: views-part final-top views-handoff

views-handoff: $(PART_HANDOFF_DIR)/done $(PART_SDC_DIR)/done $(TOP_FINAL_DIR)/done $(TOP_VIEWS_DIR)/done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(HANDOFF_PART) $(HANDOFF_TOP)
	cp $(PART_FINAL_FILES)/6_final.gds $(HANDOFF_PART)/$(PART_MODULE).gds
	cp $(PART_FINAL_FILES)/6_final.v $(HANDOFF_PART)/$(PART_MODULE).v
	cp $(PART_FINAL_DIR)/stage.spef $(HANDOFF_PART)/$(PART_MODULE).spef
	cp $(PART_HANDOFF_DIR)/$(PART_MODULE).lef $(PART_HANDOFF_DIR)/$(PART_MODULE)_*.lib $(PART_SDC_DIR)/$(PART_MODULE)_*.sdc $(HANDOFF_PART)/
	cp $(TOP_FINAL_FILES)/6_final.gds $(HANDOFF_TOP)/$(TOP_MODULE).gds
	cp $(TOP_FINAL_FILES)/6_final.v $(HANDOFF_TOP)/$(TOP_MODULE).v
	cp $(TOP_FINAL_DIR)/stage.spef $(HANDOFF_TOP)/$(TOP_MODULE).spef
	cp $(TOP_VIEWS_DIR)/$(TOP_MODULE).lef $(TOP_VIEWS_DIR)/$(TOP_MODULE)_*.lib $(TOP_VIEWS_DIR)/$(TOP_MODULE)_*.sdc $(HANDOFF_TOP)/
	python3 scripts/scan_chains.py --part $(HANDOFF_PART)/$(PART_MODULE).v --top $(HANDOFF_TOP)/$(TOP_MODULE).v --out $(HANDOFF_SCAN)
	@missing=0; for level in $(PART_MODULE) $(TOP_MODULE); do \
	  for file in $${level}.gds $${level}.lef $${level}.v $${level}.spef $(foreach corner,$(VIEW_CORNERS),$${level}_$(corner).lib) \
	    $(foreach mode,$(VIEW_MODES),$${level}_$(mode).sdc); do \
	    if [ -s $(VIEWS_DIR)/$$level/$$file ]; then echo "views: $$level/$$file"; \
	    else echo "views: FAIL, $$level/$$file is missing or empty"; missing=$$((missing + 1)); fi; done; done; \
	  for file in part_flop_order.csv top_flop_order.csv; do \
	    if [ -s $(HANDOFF_SCAN)/$$file ]; then echo "views: scan_chains/$$file"; \
	    else echo "views: FAIL, scan_chains/$$file is missing or empty"; missing=$$((missing + 1)); fi; done; \
	  if [ $$missing -ne 0 ]; then echo "views: FAIL, $$missing files missing"; exit 1; fi
	@echo "views: PASS, both levels in $(VIEWS_DIR)"
