# Top flow stages

include flow/part_backend.mk

TOP_CONFIG = flow/$(TOP_MODULE)/config.mk
TOP_RESULTS = results/asap7/$(TOP_MODULE)/base
TOP_SLOW_LIBS = $(SLOW_LIBS) $(STAGING_LIBS)
TOP_FAST_LIBS = $(FAST_LIBS) $(STAGING_LIBS)

# Partition views
# The top takes the partition as a macro, from the LEF and the hand-off Liberty of each corner that the
# partition's back end writes from its routed database. A view of the placed partition gave a clock
# latency 40 ps away from the routed one, and a top balanced to it misses hold on the final views.
TOP_ABSTRACT_KEY := $(PART_HANDOFF_KEY)
TOP_ABSTRACT_DIR := $(PART_HANDOFF_DIR)
export MPR_PART_LEF = $(abspath $(TOP_ABSTRACT_DIR)/$(PART_MODULE).lef)
export MPR_PART_SLOW_LIB = $(abspath $(TOP_ABSTRACT_DIR)/$(PART_MODULE)_slow.lib)
export MPR_PART_FAST_LIB = $(abspath $(TOP_ABSTRACT_DIR)/$(PART_MODULE)_fast.lib)
MPR_PART_TYPICAL_LIB = $(abspath $(TOP_ABSTRACT_DIR)/$(PART_MODULE)_typical.lib)

# Top stage folders
TOP_FLOORPLAN_SCRIPTS = $(call top-settings,config) $(LAYOUT_TOOL_SETTINGS) flow/common/tracks.tcl flow/mpr_top/floorplan.tcl flow/mpr_top/pins.tcl \
  flow/mpr_top/scan_swap.tcl flow/mpr_top/macros.tcl flow/mpr_top/channels.tcl flow/mpr_top/pdn.tcl
TOP_FLOORPLAN_KEY := $(call content-key,$(TOP_FLOORPLAN_SCRIPTS) $(TOP_SDC_FILES),\
  $(TOP_SYNTH_KEY) $(TOP_ABSTRACT_KEY) $(FLOW_DONT_USE))
TOP_FLOORPLAN_DIR := $(BUILD)/$(TOP_LEVEL)/floorplan/$(TOP_FLOORPLAN_KEY)
TOP_IR_KEY := $(call content-key,flow/mpr_top/ir.tcl flow/mpr_top/layer_rc.tcl,$(TOP_FLOORPLAN_KEY))
TOP_IR_DIR := $(BUILD)/$(TOP_LEVEL)/ir/$(TOP_IR_KEY)
TOP_PLACE_CONFIG = flow/$(TOP_MODULE)/place.mk
TOP_PLACE_SCRIPTS = $(call top-settings,place) flow/common/place_repair.tcl flow/common/spare_cells.tcl flow/mpr_top/scan_stitch.tcl \
  flow/common/scan_enable_tree.tcl flow/mpr_top/picture.tcl flow/common/write_def.tcl flow/common/report_timing.tcl
TOP_PLACE_KEY := $(call content-key,$(TOP_PLACE_SCRIPTS),$(TOP_FLOORPLAN_KEY))
TOP_PLACE_DIR := $(BUILD)/$(TOP_LEVEL)/place/$(TOP_PLACE_KEY)

.PHONY: floorplan-top ir-top place-top early-top

# Top floorplan
floorplan-top: $(TOP_FLOORPLAN_DIR)/done $(TOP_IR_DIR)/done
	cp $(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.def $(BUILD)/$(TOP_LEVEL)/floorplan/$(TOP_MODULE).def
	@grep -h "^floorplan:\|^macros:" $(TOP_FLOORPLAN_DIR)/flow.log
	@grep -h "^ir:" $(TOP_IR_DIR)/ir.log

$(TOP_FLOORPLAN_DIR)/done: $(TOP_NETLIST) $(TOP_ABSTRACT_DIR)/done
	rm -rf $(TOP_FLOORPLAN_DIR)
	mkdir -p $(TOP_FLOORPLAN_DIR)
	$(call run-flow,$(TOP_FLOORPLAN_DIR),$(TOP_CONFIG),$(TOP_NETLIST),floorplan,$(FLOW_DONT_USE),$(TOP_FLOORPLAN_DIR)/flow.log)
	$(call run-def,$(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.def)
	touch $@

# Drop of the floorplanned grid
# The run spreads the top's cells evenly over its rows, loads every block with its planned peak, and feeds
# each rail from its own bump array.
ir-top: $(TOP_IR_DIR)/done

$(TOP_IR_DIR)/done: $(TOP_FLOORPLAN_DIR)/done
	rm -rf $(TOP_IR_DIR)
	mkdir -p $(TOP_IR_DIR)
	$(call run-layout-script,flow/mpr_top/ir.tcl,$(TOP_IR_DIR)/ir.log,\
	  DB_FILE=$(abspath $(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/2_floorplan.odb) OUTPUT_DIR=$(abspath $(TOP_IR_DIR)) \
	  LIB_FILES='$(TYPICAL_LIBS) $(STAGING_LIBS)' \
	  SDC_FILE=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC_TCL=flow/mpr_top/layer_rc.tcl)
	@grep -h "^ir:" $(TOP_IR_DIR)/ir.log
	touch $@

# Top placement
# The placement folder starts from a copy of the floorplan's results and runs only the placement steps. It
# waits for the drop of the floorplanned grid to pass, but a change to that run alone does not place again.
place-top: $(TOP_PLACE_DIR)/done
	cp $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def $(BUILD)/$(TOP_LEVEL)/place/$(TOP_MODULE).def
	@grep -h "^wns\|^tns" $(TOP_PLACE_DIR)/placed_timing.rpt || true

$(TOP_PLACE_DIR)/done: $(TOP_FLOORPLAN_DIR)/done | $(TOP_IR_DIR)/done
	rm -rf $(TOP_PLACE_DIR)
	mkdir -p $(TOP_PLACE_DIR)/$(TOP_RESULTS)
	cp -p $(TOP_FLOORPLAN_DIR)/$(TOP_RESULTS)/* $(TOP_PLACE_DIR)/$(TOP_RESULTS)/
	$(call run-flow,$(TOP_PLACE_DIR),$(TOP_PLACE_CONFIG),$(TOP_NETLIST),do-place,$(FLOW_DONT_USE),$(TOP_PLACE_DIR)/flow.log)
	$(call run-def,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_3_place_gp.def)
	$(call run-def,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def)
	$(call run-timing,$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.odb,$(TOP_SDC),$(TOP_SLOW_LIBS) $(MPR_PART_SLOW_LIB),\
	  $(TOP_FAST_LIBS) $(MPR_PART_FAST_LIB),$(TOP_PLACE_DIR)/placed_timing.rpt)
	LEF_FILES='$(PLATFORM_LEFS) $(STAGING_LEFS) $(MPR_PART_LEF)' \
	  DEF_FILE=$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(TOP_PLACE_DIR)/$(TOP_MODULE)_place.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/mpr_top/picture.tcl \
	  > $(TOP_PLACE_DIR)/picture.log 2>&1 || { tail -20 $(TOP_PLACE_DIR)/picture.log; exit 1; }
	touch $@

# Gate on the placed top
# The top is not placed in every landing, so this gate runs only on a call of its own.
TOP_MODES = func shift capture
TOP_LIBS = $(TOP_SLOW_LIBS) $(MPR_PART_SLOW_LIB)

.PHONY: gate-top

gate-top: $(TOP_PLACE_DIR)/done
	@echo "gate: $(TOP_MODULE) after global placement, modes $(TOP_MODES)"
	$(call run-layout-script,flow/common/placement_gate.tcl,$(TOP_PLACE_DIR)/gate.log,\
	  DB_FILE=$(abspath $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_3_place_gp.odb) LIB_FILES='$(TOP_LIBS)' \
	  MODES='$(foreach mode,$(TOP_MODES),$(mode) constraints/$(TOP_MODULE)/$(mode).sdc)',^gate:)
	@grep "^gate:" $(TOP_PLACE_DIR)/gate.log

# Floorplan and scan target checks
# Each check reads a placed DEF, the level's flow settings and the LEFs. Point CHECK_PART_DEF or CHECK_TOP_DEF
# at another placed DEF to check that one instead.
CHECK_LEFS = $(PLATFORM_LEFS) $(sort $(BANK_LEF) $(STAGING_LEFS))
CHECK_PART_DEF ?= $(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def
CHECK_TOP_DEF ?= $(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def
CHECK_CASE = tests/cases/check_floorplan/part_pin_north.def

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-case check-floorplan-top-case

$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def: $(TOP_PLACE_DIR)/done

check-floorplan-part: $(CHECK_PART_DEF)
	python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level part --def $(CHECK_PART_DEF) --config $(PART_CONFIG) --lef $(CHECK_LEFS)

check-floorplan-top: $(CHECK_TOP_DEF) $(TOP_ABSTRACT_DIR)/done
	python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level top --def $(CHECK_TOP_DEF) --config $(TOP_CONFIG) \
	  --lef $(CHECK_LEFS) $(MPR_PART_LEF)

# The case puts one partition pin on the north edge, which the check must refuse.
check-floorplan-case:
	@mkdir -p $(BUILD)/tests
	@echo "check-floorplan-case: $(CHECK_CASE) must fail on its pin sides"
	if python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level part --def $(CHECK_CASE) --config $(PART_CONFIG) \
	  --lef $(CHECK_LEFS) > $(BUILD)/tests/check_floorplan_case.log 2>&1; then \
	  cat $(BUILD)/tests/check_floorplan_case.log; echo "check-floorplan-case: FAIL, the check passed a bad input"; exit 1; fi
	@cat $(BUILD)/tests/check_floorplan_case.log
	@grep -q "^FAIL pin sides: .*cfg_valid on the north edge" $(BUILD)/tests/check_floorplan_case.log \
	  || { echo "check-floorplan-case: FAIL, the pin on the north edge was not named"; exit 1; }
	@echo "check-floorplan-case: PASS, the check refused the pin on the north edge"

# The top cases wire one partition scan input around its lockup latch and turn u_part2 back to R0, which
# the check must refuse.
check-floorplan-top-case: $(CHECK_TOP_DEF) $(TOP_ABSTRACT_DIR)/done
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/check_floorplan/bypass_lockup.py --def $(CHECK_TOP_DEF) --partition 0 --chain 3 \
	  --out $(BUILD)/tests/check_floorplan_bypass.def
	if python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level top --def $(BUILD)/tests/check_floorplan_bypass.def --config $(TOP_CONFIG) \
	  --lef $(CHECK_LEFS) $(MPR_PART_LEF) > $(BUILD)/tests/check_floorplan_top_case.log 2>&1; then \
	  cat $(BUILD)/tests/check_floorplan_top_case.log; echo "check-floorplan-top-case: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^FAIL" $(BUILD)/tests/check_floorplan_top_case.log
	@grep -q "^FAIL partition chains: .*wrong: .*scan_in_p0\[3\]" $(BUILD)/tests/check_floorplan_top_case.log \
	  || { echo "check-floorplan-top-case: FAIL, the bypassed lockup was not named"; exit 1; }
	@echo "check-floorplan-top-case: PASS, the check refused the scan input without its lockup"
	python3 tests/cases/check_floorplan/unmirror_partition.py --def $(CHECK_TOP_DEF) --partition 2 \
	  --out $(BUILD)/tests/check_floorplan_unmirror.def
	if python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level top --def $(BUILD)/tests/check_floorplan_unmirror.def --config $(TOP_CONFIG) \
	  --lef $(CHECK_LEFS) $(MPR_PART_LEF) > $(BUILD)/tests/check_floorplan_unmirror.log 2>&1; then \
	  cat $(BUILD)/tests/check_floorplan_unmirror.log; echo "check-floorplan-top-case: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^FAIL" $(BUILD)/tests/check_floorplan_unmirror.log
	@grep -q "^FAIL partition fill pins: .*wrong: u_part2 256 of 256" $(BUILD)/tests/check_floorplan_unmirror.log \
	  || { echo "check-floorplan-top-case: FAIL, the unmirrored partition's fill pins were not named"; exit 1; }
	@echo "check-floorplan-top-case: PASS, the check refused u_part2 at R0"

# The derivative's case turns the parity SRAM of staging SRAM 0 away from its strip, which the check must refuse.
.PHONY: check-floorplan-parity-case

check-floorplan-parity-case: $(CHECK_TOP_DEF) $(TOP_ABSTRACT_DIR)/done
	@test "$(ENGINE)" = parity || { echo "check-floorplan-parity-case: FAIL, run it with ENGINE=parity"; exit 1; }
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/check_floorplan/turn_parity_sram.py --def $(CHECK_TOP_DEF) --macro 0 \
	  --out $(BUILD)/tests/check_floorplan_parity_sram.def
	if python3 scripts/check_floorplan.py --partition $(PART_MODULE) --level top --def $(BUILD)/tests/check_floorplan_parity_sram.def \
	  --config $(TOP_CONFIG) --lef $(CHECK_LEFS) $(MPR_PART_LEF) > $(BUILD)/tests/check_floorplan_parity_sram.log 2>&1; then \
	  cat $(BUILD)/tests/check_floorplan_parity_sram.log; echo "check-floorplan-parity-case: FAIL, the check passed a bad input"; exit 1; fi
	@grep "^FAIL" $(BUILD)/tests/check_floorplan_parity_sram.log
	@grep -q "^FAIL staging SRAMs: .*wrong: u_staging.g_macro.*0.*g_parity.u_parity.u_macro pins face a gap of 2.0" \
	  $(BUILD)/tests/check_floorplan_parity_sram.log \
	  || { echo "check-floorplan-parity-case: FAIL, the turned parity SRAM was not named"; exit 1; }
	@echo "check-floorplan-parity-case: PASS, the check refused the parity SRAM turned from its strip"

# Early sign-off of the top
# It reads the placed top with the partition's views where the top has been placed, else the synthesized
# netlist, in which the partition is a black box.
EARLY_TOP_PLACED = $(wildcard $(TOP_PLACE_DIR)/done)
EARLY_TOP_INPUT = $(if $(EARLY_TOP_PLACED),$(TOP_PLACE_DIR)/$(TOP_RESULTS)/3_place.def,$(TOP_NETLIST))

early-top: $(EARLY_TOP_INPUT)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(EARLY_JOBS) --early $(EARLY_TOP_INPUT) $(if $(EARLY_TOP_PLACED),-D part_views=$(TOP_ABSTRACT_DIR)) \
	  --out $(BUILD)/signoff/$(TOP_LEVEL).early
include flow/top_backend.mk
