# Hierarchy checks

# Final views of both levels
# Point FLAT_TOP_DIR or FLAT_PART_DIR at other folders to check those views instead.
FLAT_TOP_DIR ?= $(BUILD)/mpr_top/final
FLAT_PART_DIR ?= $(BUILD)/mpr_part/final
FLAT_PART_NETLIST = $(FLAT_PART_DIR)/mpr_part.v
FLAT_PART_SPEF = $(FLAT_PART_DIR)/mpr_part.spef
FLAT_PARTITIONS = u_part0 u_part1 u_part2 u_part3
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_LIBS_slow = $(PART_CORNER_LIBS_slow) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
FLAT_LIBS_fast = $(PART_CORNER_LIBS_fast) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
FLAT_DIR = $(BUILD)/checks/flat_timing
FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).rpt))

# Clock tree limits in ps, and the SLVT share in percent
FLAT_LIMITS = INSERTION_LIMIT=595 SKEW_LIMIT=100 PART_INSERTION_LIMIT=350 PART_SKEW_LIMIT=80
VT_LIMIT = 32

define newline


endef

.PHONY: flat-timing flat-timing-case vt-mix vt-mix-case

# flat-session: mode, corner, partition netlist, partition SPEF, report
# A session that misses a limit still lets the others run, and the verdict below reads every report.
define flat-session
	@echo "flat-timing: $(1) mode at the $(2) corner, report $(5)"
	@LIB_FILES='$(FLAT_LIBS_$(2))' CORNER_NAME=$(2) MODE=$(1) SDC_FILE=constraints/mpr_top/$(1).sdc CLOCK_NAME=clk \
	  TOP_MODULE=mpr_top TOP_NETLIST=$(FLAT_TOP_DIR)/mpr_top.v TOP_SPEF=$(FLAT_TOP_DIR)/mpr_top.spef \
	  PART_NETLIST=$(3) PART_SPEF=$(4) PART_INSTANCES='$(FLAT_PARTITIONS)' PART_CLOCK_PIN=clk $(FLAT_LIMITS) \
	  $(LAYOUT_RUN) flow/common/flat_timing.tcl > $(5) 2>&1 || true
	@grep -h "^flat:\|^slack:\|^clock:" $(5) || tail -20 $(5)
endef

# Flat timing of the hierarchy
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat-session,$(mode),$(corner),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_DIR)/$(mode)_$(corner).rpt)$(newline)))
	@failed=0; for report in $(FLAT_REPORTS); do \
	  if ! grep -q "^flat: .* PASS$$" $$report; then failed=$$((failed + 1)); \
	    grep -q "^flat: .* FAIL" $$report || echo "flat-timing: $$report ends without a verdict"; fi; done; \
	  if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, $$failed of $(words $(FLAT_REPORTS)) sessions failed"; exit 1; fi
	@echo "flat-timing: PASS"

# Flat timing cases
# The first case sizes down the buffer that clocks one bank in a copy of the partition netlist, which the
# check must name as skew inside the partitions. The second takes the partition SPEF away.
FLAT_CASE_DIR = $(BUILD)/tests/flat_timing

flat-timing-case:
	rm -rf $(FLAT_CASE_DIR)
	mkdir -p $(FLAT_CASE_DIR)
	@echo "flat-timing-case: a bank clock buffer sized down"
	$(call run-layout-script,tests/cases/flat_timing/weak_bank_clock.tcl,$(FLAT_CASE_DIR)/weak_bank_clock_edit.log,\
	  LIB_FILES='$(FLAT_LIBS_slow)' PART_NETLIST=$(FLAT_PART_NETLIST) PART_MODULE=mpr_part \
	  CASE_NETLIST=$(abspath $(FLAT_CASE_DIR))/mpr_part.v)
	@grep "^case:" $(FLAT_CASE_DIR)/weak_bank_clock_edit.log
	$(call flat-session,func,slow,$(FLAT_CASE_DIR)/mpr_part.v,$(FLAT_PART_SPEF),$(FLAT_CASE_DIR)/weak_bank_clock.rpt)
	@grep -q "^flat: func slow FAIL, " $(FLAT_CASE_DIR)/weak_bank_clock.rpt || { echo "flat-timing-case: FAIL, the check passed the late bank"; exit 1; }
	@grep -q "^flat: func slow FAIL clk skew .* inside u_part0" $(FLAT_CASE_DIR)/weak_bank_clock.rpt \
	  || { echo "flat-timing-case: FAIL, the skew inside u_part0 was not named"; exit 1; }
	@echo "flat-timing-case: a partition SPEF that is missing"
	$(call flat-session,func,slow,$(FLAT_PART_NETLIST),$(FLAT_CASE_DIR)/missing.spef,$(FLAT_CASE_DIR)/missing_spef.rpt)
	@grep -q "^flat: func slow FAIL input .*/missing.spef is missing" $(FLAT_CASE_DIR)/missing_spef.rpt \
	  || { echo "flat-timing-case: FAIL, the missing SPEF was not named"; exit 1; }
	@echo "flat-timing-case: PASS, the check refused both cases"

# Threshold mix
vt-mix:
	python3 scripts/vt_mix.py --def $(FLAT_TOP_DIR)/mpr_top.def --block mpr_part=$(FLAT_PART_DIR)/mpr_part.def \
	  --lef $(CHECK_LEFS) --limit $(VT_LIMIT)

# The case gives one partition 40% SLVT, while the whole design stays under the limit.
vt-mix-case:
	@mkdir -p $(BUILD)/tests
	@echo "vt-mix-case: tests/cases/vt_mix must fail on its partition"
	if python3 scripts/vt_mix.py --def tests/cases/vt_mix/mpr_top.def --block mpr_part=tests/cases/vt_mix/mpr_part.def \
	  --lef $(CHECK_LEFS) --limit $(VT_LIMIT) > $(BUILD)/tests/vt_mix_case.log 2>&1; then \
	  cat $(BUILD)/tests/vt_mix_case.log; echo "vt-mix-case: FAIL, the check passed a bad input"; exit 1; fi
	@cat $(BUILD)/tests/vt_mix_case.log
	@grep -q "^vt: FAIL mpr_part: SLVT 4 of 10 cells" $(BUILD)/tests/vt_mix_case.log \
	  || { echo "vt-mix-case: FAIL, the partition was not named"; exit 1; }
	@echo "vt-mix-case: PASS, the check refused the partition"
