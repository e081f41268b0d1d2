# Analysis records

# Runs to report
# Point TOP_REPORT_FINAL_DIR or PART_REPORT_FINAL_DIR at another final folder of that level to report that
# run. The cell growth records find the run's other stage folders from the databases that each stage
# copied from the one before it.
TOP_REPORT_FINAL_DIR ?= $(TOP_FINAL_DIR)
PART_REPORT_FINAL_DIR ?= $(PART_FINAL_DIR)
REPORT_DIR = $(BUILD)/reports/$(ENGINE)
REPORT_FAST_LIBS = $(FAST_LIBS) $(STAGING_LIBS)
REPORT_SLOW_LIBS = $(SLOW_LIBS) $(STAGING_LIBS)

.PHONY: top-cell-growth part-cell-growth top-exceptions top-reports top-reports-case

top-reports: top-cell-growth part-cell-growth top-exceptions

# Figures of an earlier release
# Both cell growth records print the figures kept here beside their own. Give GROWTH_RELEASE to keep a
# run's figures under that release instead, which the records refuse where the file holds another one.
# runs/cell-growth-1.2.json was written so at tag v1.2, from a rebuild whose final stages equal release
# 1.2's (partition 4435c5561aec, top 68f8386349fe): make top-cell-growth part-cell-growth
# GROWTH_REFERENCE=runs/cell-growth-1.2.json GROWTH_RELEASE=1.2.
GROWTH_REFERENCE ?= runs/cell-growth-1.2.json
GROWTH_RELEASE ?=
GROWTH_FIGURES = $(if $(GROWTH_REFERENCE),--reference $(GROWTH_REFERENCE)) \
  $(if $(GROWTH_RELEASE),--release $(GROWTH_RELEASE) --save-figures $(GROWTH_REFERENCE))

# growth-dumps: record script, final folder, work folder, target
# Each stage database is dumped in a session of its own, the final one with its nets.
define growth-dumps
	rm -rf $(3)
	mkdir -p $(3)
	@echo "$(4): stages behind $(2)"
	python3 $(1) chain --final $(2) --out $(3)/chain.json
	while read stage database nets; do \
	  echo "$(4): dump of $$stage"; \
	  $(call run-layout-script,flow/common/cell_dump.tcl,$(3)/$$stage.log,\
	    DB_FILE=$$database OUT_FILE=$(abspath $(3))/$$stage.tsv NETS=$$nets,^dump:); \
	done < $(3)/chain.txt
endef

# growth-replays: work folder, slow libraries, fast libraries, routing layers, router options, target
define growth-replays
	@echo "$(strip $(6)): replay of the repair after global route, with and without the cures over blocks"
	for cures in 1 0; do \
	  . $(1)/chain.env && $(call run-layout-script,tools/repair_replay.tcl,$(1)/replay_$$cures.log,\
	    SLOW_LIBS="$(2)" FAST_LIBS="$(3)" DB_FILE=$$CTS_DB SDC_FILE=$$CTS_SDC PLATFORM_DIR=$(PLATFORM_DIR) \
	    ROUTE_LAYERS=$(strip $(4)) ROUTE_ARGS="$(strip $(5))" CURES=$$cures,^replay:); \
	done
	@grep -h "^replay:" $(1)/replay_1.log $(1)/replay_0.log
endef

# Cell growth of the top
# The hold paths are timed as the repair after the tree saw them, with the repair's own margin.
GROWTH_DIR = $(REPORT_DIR)/top_cell_growth
GROWTH_DOC ?= runs/top-cell-growth.rst
GROWTH_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = *//p' $(TOP_BACKEND_CONFIG))
GROWTH_SETUP_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN = *//p' $(TOP_BACKEND_CONFIG))
GROWTH_ROUTE_ARGS = $(shell sed -n 's/^export GLOBAL_ROUTE_ARGS = *//p' $(TOP_BACKEND_CONFIG))
GROWTH_ROUTE_BOTTOM = $(shell sed -n 's/^export MIN_ROUTING_LAYER = *//p' $(TOP_CONFIG))
GROWTH_ROUTE_TOP = $(shell sed -n 's/^export MAX_ROUTING_LAYER = *//p' $(TOP_CONFIG))
GROWTH_INPUTS = u_part*/fill_* u_part*/cfg_* u_part*/res_ready u_part*/miss_ready
GROWTH_OUTPUTS = u_part*/res_* u_part*/miss_valid u_part*/miss_brick* u_part*/evt_*

# growth-run: final folder, work folder, record
define growth-run
	$(call growth-dumps,scripts/top_cell_growth.py,$(1),$(2),top-cell-growth)
	@echo "top-cell-growth: hold paths of the routed top at the fast corner"
	. $(2)/chain.env && $(call run-layout-script,flow/common/hold_paths.tcl,$(2)/hold_fast.log,\
	  LIB_FILES="$(REPORT_FAST_LIBS) $$PART_VIEWS/$(PART_MODULE)_fast.lib" DB_FILE=$$FINAL_DB SPEF_FILE=$$FINAL_SPEF \
	  SDC_FILE=$(TOP_SDC) FREE_PORTS="test_mode scan_en" MATCH='hold*' CHECK_PINS='$(GROWTH_INPUTS)' \
	  OUT_FILE=$(abspath $(2))/hold_fast.tsv,^hold:)
	@grep "^hold:" $(2)/hold_fast.log
	@echo "top-cell-growth: hold paths of the routed top at the slow corner"
	. $(2)/chain.env && $(call run-layout-script,flow/common/hold_paths.tcl,$(2)/hold_slow.log,\
	  LIB_FILES="$(REPORT_SLOW_LIBS) $$PART_VIEWS/$(PART_MODULE)_slow.lib" DB_FILE=$$FINAL_DB SPEF_FILE=$$FINAL_SPEF \
	  SDC_FILE=$(TOP_SDC) FREE_PORTS="test_mode scan_en" MATCH='hold*' SETUP_FROM='$(GROWTH_OUTPUTS)' \
	  OUT_FILE=$(abspath $(2))/hold_slow.tsv,^hold:)
	@grep "^hold:" $(2)/hold_slow.log
	$(call growth-replays,$(2),$(REPORT_SLOW_LIBS) $$PART_VIEWS/$(PART_MODULE)_slow.lib,\
	  $(REPORT_FAST_LIBS) $$PART_VIEWS/$(PART_MODULE)_fast.lib,$(GROWTH_ROUTE_BOTTOM)-$(GROWTH_ROUTE_TOP),\
	  $(GROWTH_ROUTE_ARGS),top-cell-growth)
	python3 scripts/top_cell_growth.py report --work $(2) --doc $(3) --hold-margin $(GROWTH_HOLD_MARGIN) \
	  --setup-margin $(GROWTH_SETUP_MARGIN) --command "make top-cell-growth" $(GROWTH_FIGURES)
endef

top-cell-growth:
	$(call growth-run,$(TOP_REPORT_FINAL_DIR),$(GROWTH_DIR),$(GROWTH_DOC))

# Cell growth of the partition
# The partition is timed with its own functional constraints and scan_en free, as its repair after the
# tree saw them. Its route stage has no router options of its own, so the replay takes the flow's default.
PART_GROWTH_DIR = $(REPORT_DIR)/part_cell_growth
PART_GROWTH_DOC ?= runs/part-cell-growth.rst
PART_REPORT_FAST_LIBS = $(FAST_LIBS) $(BANK_LIB)
PART_REPORT_SLOW_LIBS = $(SLOW_LIBS) $(BANK_LIB)
PART_GROWTH_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = *//p' $(PART_BACKEND_CONFIG))
PART_GROWTH_ROUTE_ARGS = $(or $(shell sed -n 's/^export GLOBAL_ROUTE_ARGS = *//p' $(PART_BACKEND_CONFIG)),\
  $(shell sed -n '/^GLOBAL_ROUTE_ARGS:/,/^  default:/s/^  default: *//p' $(FLOW_HOME)/scripts/variables.yaml))
PART_GROWTH_ROUTE_BOTTOM = $(shell sed -n 's/^export MIN_ROUTING_LAYER = *//p' $(PART_CONFIG))
PART_GROWTH_ROUTE_TOP = $(shell sed -n 's/^export MAX_ROUTING_LAYER = *//p' $(PART_CONFIG))

# part-growth-run: final folder, work folder, record
define part-growth-run
	$(call growth-dumps,scripts/part_cell_growth.py,$(1),$(2),part-cell-growth)
	for corner in fast slow; do \
	  echo "part-cell-growth: hold paths of the routed partition at the $$corner corner"; \
	  libs="$(PART_REPORT_FAST_LIBS)"; [ $$corner = fast ] || libs="$(PART_REPORT_SLOW_LIBS)"; \
	  . $(2)/chain.env && $(call run-layout-script,flow/common/hold_paths.tcl,$(2)/hold_$$corner.log,\
	    LIB_FILES="$$libs" DB_FILE=$$FINAL_DB SPEF_FILE=$$FINAL_SPEF SDC_FILE=$(PART_SDC) FREE_PORTS=scan_en \
	    MATCH='hold*' OUT_FILE=$(abspath $(2))/hold_$$corner.tsv,^hold:); \
	  grep "^hold:" $(2)/hold_$$corner.log; \
	done
	$(call growth-replays,$(2),$(PART_REPORT_SLOW_LIBS),$(PART_REPORT_FAST_LIBS),\
	  $(PART_GROWTH_ROUTE_BOTTOM)-$(PART_GROWTH_ROUTE_TOP),$(PART_GROWTH_ROUTE_ARGS),part-cell-growth)
	python3 scripts/part_cell_growth.py report --work $(2) --doc $(3) --hold-margin $(PART_GROWTH_HOLD_MARGIN) \
	  --command "make part-cell-growth" $(GROWTH_FIGURES)
endef

part-cell-growth:
	$(call part-growth-run,$(PART_REPORT_FINAL_DIR),$(PART_GROWTH_DIR),$(PART_GROWTH_DOC))

# Exceptions of the top
# Each mode is read in a session of its own on the final top, with the partition's views of that corner.
EXCEPTIONS_DIR = $(REPORT_DIR)/top_exceptions
EXCEPTIONS_DOC ?= runs/top-exceptions.rst
EXCEPTIONS_MODES ?= func shift capture
EXCEPTIONS_SDC_DIR ?= constraints/$(TOP_MODULE)
EXCEPTIONS_PART_LIB ?= $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE)_slow.lib

# exceptions-run: final folder, work folder, constraint folder, record
define exceptions-run
	rm -rf $(2)
	mkdir -p $(2)
	for mode in $(EXCEPTIONS_MODES); do \
	  echo "top-exceptions: $$mode mode from $(3)/$$mode.sdc"; \
	  $(call run-layout-script,flow/common/exception_cover.tcl,$(2)/$$mode.log,\
	    LIB_FILES="$(REPORT_SLOW_LIBS) $(EXCEPTIONS_PART_LIB)" DB_FILE=$(1)/$(TOP_RESULTS)/6_final.odb \
	    SPEF_FILE=$(1)/stage.spef SDC_FILE=$(3)/$$mode.sdc MODE=$$mode \
	    OUT_FILE=$(abspath $(2))/$$mode.tsv,^cover:); \
	  grep "^cover: .*endpoints" $(2)/$$mode.log; \
	done
	python3 scripts/top_exceptions.py --work $(2) --modes "$(EXCEPTIONS_MODES)" --doc $(4) \
	  --command "make top-exceptions" --signoff-report $(BUILD)/signoff/$(TOP_LEVEL)/report.json
endef

top-exceptions:
	$(call exceptions-run,$(TOP_REPORT_FINAL_DIR),$(EXCEPTIONS_DIR),$(EXCEPTIONS_SDC_DIR),$(EXCEPTIONS_DOC))

# Bad inputs that the records must refuse
# The first cases are the reported final folders with their databases taken out, which every record must
# name. Another reads functional constraints that name a missing port, which the exception count must
# refuse rather than count as covering nothing. Another asks the partition's record to keep its figures
# under another release in a copy of the reference figures, which it must refuse rather than mix two
# releases in one file. The last gives the partition's record a floorplan log without the layout tool's
# settings line, from which it must not guess whether the cures were on. No case may leave a record behind.
REPORTS_CASE_DIR = $(BUILD)/tests/top_reports
REPORTS_CASE_FINAL = $(REPORTS_CASE_DIR)/mpr_top/final/spoiled
REPORTS_STAGES = $(abspath $(dir $(TOP_REPORT_FINAL_DIR))..)
REPORTS_PART_FINAL = $(REPORTS_CASE_DIR)/mpr_part/final/spoiled
REPORTS_PART_STAGES = $(abspath $(dir $(PART_REPORT_FINAL_DIR))..)
REPORTS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Cases, each with its make arguments and the line that its log must hold
REPORTS_GROWTH_CASE = top-cell-growth TOP_REPORT_FINAL_DIR=$(REPORTS_CASE_FINAL) \
  GROWTH_DIR=$(REPORTS_CASE_DIR)/growth GROWTH_DOC=$(REPORTS_CASE_DIR)/growth.rst
REPORTS_GROWTH_FINDING = ^growth: FAIL, the final database .*6_final.odb is missing
REPORTS_PART_GROWTH_CASE = part-cell-growth PART_REPORT_FINAL_DIR=$(REPORTS_PART_FINAL) \
  PART_GROWTH_DIR=$(REPORTS_CASE_DIR)/part_growth PART_GROWTH_DOC=$(REPORTS_CASE_DIR)/part_growth.rst
REPORTS_PART_GROWTH_FINDING = ^growth: FAIL, the final database .*mpr_part/final/spoiled/.*6_final.odb is missing
REPORTS_RELEASE_CASE = part-cell-growth PART_GROWTH_DIR=$(REPORTS_CASE_DIR)/part_growth \
  PART_GROWTH_DOC=$(REPORTS_CASE_DIR)/part_growth.rst GROWTH_REFERENCE=$(REPORTS_CASE_DIR)/figures.json \
  GROWTH_RELEASE=other
REPORTS_RELEASE_FINDING = ^growth: FAIL, .*figures.json holds the figures of .*, not other
REPORTS_SETTINGS_PART = $(REPORTS_CASE_DIR)/settings/mpr_part
REPORTS_SETTINGS_CASE = part-cell-growth PART_REPORT_FINAL_DIR=$(REPORTS_SETTINGS_PART)/final/$(notdir $(PART_REPORT_FINAL_DIR)) \
  PART_GROWTH_DIR=$(REPORTS_CASE_DIR)/part_growth PART_GROWTH_DOC=$(REPORTS_CASE_DIR)/part_growth.rst
REPORTS_SETTINGS_FINDING = ^growth: FAIL, .*settings/mpr_part/floorplan/.*flow.log does not say whether the cures
REPORTS_EXCEPTIONS_CASE = top-exceptions TOP_REPORT_FINAL_DIR=$(REPORTS_CASE_FINAL) \
  EXCEPTIONS_DIR=$(REPORTS_CASE_DIR)/exceptions EXCEPTIONS_DOC=$(REPORTS_CASE_DIR)/exceptions.rst
REPORTS_EXCEPTIONS_FINDING = ^cover: FAIL, func input .*6_final.odb is missing
REPORTS_PORT_CASE = top-exceptions EXCEPTIONS_SDC_DIR=tests/cases/top_reports EXCEPTIONS_MODES=func \
  EXCEPTIONS_DIR=$(REPORTS_CASE_DIR)/exceptions EXCEPTIONS_DOC=$(REPORTS_CASE_DIR)/exceptions.rst
REPORTS_PORT_FINDING = ^cover: FAIL, func constraints .* did not load: get_ports axi_reset_n matches nothing

# reports-case-run: case name, make arguments, line that the log must hold
define reports-case-run
	@echo "top-reports-case: $(1)"
	if $(REPORTS_MAKE) $(2) > $(REPORTS_CASE_DIR)/$(1).log 2>&1; then \
	  echo "top-reports-case: FAIL, $(1) passed"; exit 1; fi
	@grep -h "FAIL" $(REPORTS_CASE_DIR)/$(1).log | head -3
	@grep -q -e '$(3)' $(REPORTS_CASE_DIR)/$(1).log || { echo "top-reports-case: FAIL, $(1) was not named"; exit 1; }
	@if ls $(REPORTS_CASE_DIR)/*.rst > /dev/null 2>&1; then \
	  echo "top-reports-case: FAIL, $(1) wrote a record"; exit 1; fi
endef

top-reports-case:
	rm -rf $(REPORTS_CASE_DIR)
	mkdir -p $(REPORTS_CASE_FINAL)/$(TOP_RESULTS)
	for stage in floorplan place cts route eco; do \
	  [ ! -d $(REPORTS_STAGES)/$$stage ] || ln -s $(REPORTS_STAGES)/$$stage $(REPORTS_CASE_DIR)/mpr_top/; done
	for file in $(abspath $(TOP_REPORT_FINAL_DIR))/*; do [ -d $$file ] || ln -s $$file $(REPORTS_CASE_FINAL)/; done
	for file in $(abspath $(TOP_REPORT_FINAL_DIR))/$(TOP_RESULTS)/*; do \
	  [ $$(basename $$file) = 6_final.odb ] || ln -s $$file $(REPORTS_CASE_FINAL)/$(TOP_RESULTS)/; done
	mkdir -p $(REPORTS_PART_FINAL)/$(PART_RESULTS)
	for stage in floorplan gpl place cts route eco; do \
	  [ ! -d $(REPORTS_PART_STAGES)/$$stage ] || ln -s $(REPORTS_PART_STAGES)/$$stage $(REPORTS_CASE_DIR)/mpr_part/; done
	for file in $(abspath $(PART_REPORT_FINAL_DIR))/*; do [ -d $$file ] || ln -s $$file $(REPORTS_PART_FINAL)/; done
	for file in $(abspath $(PART_REPORT_FINAL_DIR))/$(PART_RESULTS)/*; do \
	  [ $$(basename $$file) = 6_final.odb ] || ln -s $$file $(REPORTS_PART_FINAL)/$(PART_RESULTS)/; done
	cp $(GROWTH_REFERENCE) $(REPORTS_CASE_DIR)/figures.json
	mkdir -p $(REPORTS_SETTINGS_PART)/final
	for stage in gpl place cts route eco; do ln -s $(REPORTS_PART_STAGES)/$$stage $(REPORTS_SETTINGS_PART)/; done
	ln -s $(abspath $(PART_REPORT_FINAL_DIR)) $(REPORTS_SETTINGS_PART)/final/
	for folder in $(REPORTS_PART_STAGES)/floorplan/*/; do \
	  copy=$(REPORTS_SETTINGS_PART)/floorplan/$$(basename $$folder); mkdir -p $$copy; \
	  for file in $$folder*; do [ $$(basename $$file) = flow.log ] || ln -s $$file $$copy/; done; \
	  grep -v '^layout-settings:' $$folder/flow.log > $$copy/flow.log || true; done
	$(call reports-case-run,growth_missing_database,$(REPORTS_GROWTH_CASE),$(REPORTS_GROWTH_FINDING))
	$(call reports-case-run,part_growth_missing_database,$(REPORTS_PART_GROWTH_CASE),$(REPORTS_PART_GROWTH_FINDING))
	$(call reports-case-run,exceptions_missing_database,$(REPORTS_EXCEPTIONS_CASE),$(REPORTS_EXCEPTIONS_FINDING))
	$(call reports-case-run,exceptions_missing_port,$(REPORTS_PORT_CASE),$(REPORTS_PORT_FINDING))
	$(call reports-case-run,growth_other_release,$(REPORTS_RELEASE_CASE),$(REPORTS_RELEASE_FINDING))
	$(call reports-case-run,growth_missing_settings,$(REPORTS_SETTINGS_CASE),$(REPORTS_SETTINGS_FINDING))
	@echo "top-reports-case: PASS, the records refused every case"

# Setup paths of the placed levels by class
# Every endpoint within PATH_CLASS_SLACK ps of failing counts in the class of its worst path, so that each
# class shows its worst slack even where nothing fails.
PATH_CLASS_SLACK ?= 250
PATH_CLASS_DIR = $(REPORT_DIR)/path_classes

.PHONY: path-classes

# path-class-run: level, database, constraints, libraries
define path-class-run
	$(call run-layout-script,flow/common/path_classes.tcl,$(PATH_CLASS_DIR)/$(1).log,\
	  DB_FILE=$(abspath $(2)) SDC_FILE=$(3) LIB_FILES='$(4)' SLACK_MAX=$(PATH_CLASS_SLACK) PLATFORM_DIR=$(PLATFORM_DIR),^paths:)
	python3 scripts/path_classes.py --level $(1) --log $(PATH_CLASS_DIR)/$(1).log

endef

path-classes: $(PART_PLACE_DIR)/done $(TOP_PLACE_DIR)/done
	rm -rf $(PATH_CLASS_DIR)
	mkdir -p $(PATH_CLASS_DIR)
	$(call path-class-run,part,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_SDC),$(PART_LIBS))
	$(call path-class-run,top,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb,$(TOP_SDC),$(TOP_SLOW_LIBS) $(MPR_PART_SLOW_LIB))
