# Hierarchy checks

# Final views of both levels
# Point FLAT_TOP_DIR or FLAT_PART_DIR at other folders to check those views instead.
FLAT_TOP_DIR ?= $(BUILD)/$(TOP_LEVEL)/final
FLAT_PART_DIR ?= $(BUILD)/$(PART_LEVEL)/final
FLAT_PART_NETLIST = $(FLAT_PART_DIR)/$(PART_MODULE).v
FLAT_PART_SPEF = $(FLAT_PART_DIR)/$(PART_MODULE).spef
FLAT_PARTITIONS = u_part0 u_part1 u_part2 u_part3
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_LIBS_slow = $(PART_CORNER_LIBS_slow) $(STAGING_LIBS)
FLAT_LIBS_fast = $(PART_CORNER_LIBS_fast) $(STAGING_LIBS)
FLAT_LIBS_typical = $(PART_CORNER_LIBS_typical) $(STAGING_LIBS)
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).rpt))
MARGIN_MODES = func capture
MARGIN_REPORTS = $(foreach mode,$(MARGIN_MODES),$(FLAT_DIR)/$(mode)_slow_view.rpt)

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
	@LIB_FILES='$(FLAT_LIBS_$(2))' CORNER_NAME=$(2) MODE=$(1) SDC_FILE=constraints/$(TOP_MODULE)/$(1).sdc CLOCK_NAME=clk \
	  TOP_MODULE=$(TOP_MODULE) TOP_NETLIST=$(FLAT_TOP_DIR)/$(TOP_MODULE).v TOP_SPEF=$(FLAT_TOP_DIR)/$(TOP_MODULE).spef \
	  PART_NETLIST=$(3) PART_SPEF=$(4) PART_INSTANCES='$(FLAT_PARTITIONS)' PART_CLOCK_PIN=clk $(FLAT_LIMITS) \
	  $(LAYOUT_RUN) flow/common/flat_timing.tcl > $(5) 2>&1 || true
	@grep -h "^flat:\|^slack:\|^clock:\|^margin:" $(5) || tail -20 $(5)
endef

# view-session: mode, corner, report
# The top is read as its sign-off reads it, with the partition's view of the corner, for the setup margin.
define view-session
	@echo "flat-timing: $(1) mode at the $(2) corner with the partition view, report $(3)"
	@LIB_FILES='$(FLAT_LIBS_$(2)) $(ABSTRACT_PART_LIB_$(2))' CORNER_NAME=$(2) MODE=$(1) SDC_FILE=constraints/$(TOP_MODULE)/$(1).sdc \
	  CLOCK_NAME=clk TOP_MODULE=$(TOP_MODULE) TOP_NETLIST=$(FLAT_TOP_DIR)/$(TOP_MODULE).v TOP_SPEF=$(FLAT_TOP_DIR)/$(TOP_MODULE).spef \
	  PART_INSTANCES='$(FLAT_PARTITIONS)' PART_CLOCK_PIN=clk VIEW_READING=1 $(FLAT_LIMITS) \
	  $(LAYOUT_RUN) flow/common/flat_timing.tcl > $(3) 2>&1 || true
	@grep -h "^flat:\|^slack:\|^margin:" $(3) || tail -20 $(3)
endef

# Flat timing of the hierarchy
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat-session,$(mode),$(corner),$(FLAT_PART_NETLIST),$(FLAT_PART_SPEF),$(FLAT_DIR)/$(mode)_$(corner).rpt)$(newline)))
	$(foreach mode,$(MARGIN_MODES),$(call view-session,$(mode),slow,$(FLAT_DIR)/$(mode)_slow_view.rpt)$(newline))
	@echo "flat-timing: setup at SS apart from the lockups, flat and with the partition view"
	@grep -h "^margin: .* slow" $(foreach mode,$(MARGIN_MODES),$(FLAT_DIR)/$(mode)_slow.rpt $(FLAT_DIR)/$(mode)_slow_view.rpt)
	@failed=0; for report in $(FLAT_REPORTS) $(MARGIN_REPORTS); do \
	  if ! grep -q "^flat: .* PASS$$" $$report; then failed=$$((failed + 1)); \
	    grep -q "^flat: .* FAIL" $$report || echo "flat-timing: $$report ends without a verdict"; fi; done; \
	  if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL, $$failed of $(words $(FLAT_REPORTS) $(MARGIN_REPORTS)) sessions failed"; exit 1; fi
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
	python3 scripts/vt_mix.py --def $(FLAT_TOP_DIR)/$(TOP_MODULE).def --block $(PART_MODULE)=$(FLAT_PART_DIR)/$(PART_MODULE).def \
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

# Partition abstract against flat timing
# Each mode and corner is timed twice on the same top netlist and SPEF: once with the partition's Liberty
# view, as the top's sign-off reads it, and once flat over the partition netlist. The comparison holds the
# slack at every partition pin in the first to that of the same paths in the second.
ABSTRACT_DIR = $(CHECKS_DIR)/abstract_timing
ABSTRACT_PART_LIB_slow = $(FLAT_PART_DIR)/$(PART_MODULE)_slow.lib
ABSTRACT_PART_LIB_fast = $(FLAT_PART_DIR)/$(PART_MODULE)_fast.lib
ABSTRACT_PART_LIB_typical = $(FLAT_PART_DIR)/$(PART_MODULE)_typical.lib
ABSTRACT_CORNERS = slow typical fast

# pin-session: mode, corner, view (abstract or flat), partition Liberty or netlist, folder
define pin-session
	@echo "abstract-timing: $(1) mode at the $(2) corner, $(3) view"
	@LIB_FILES='$(FLAT_LIBS_$(2)) $(if $(filter abstract,$(3)),$(4))' CORNER_NAME=$(2) MODE=$(1) \
	  SDC_FILE=constraints/$(TOP_MODULE)/$(1).sdc TOP_MODULE=$(TOP_MODULE) TOP_NETLIST=$(FLAT_TOP_DIR)/$(TOP_MODULE).v \
	  TOP_SPEF=$(FLAT_TOP_DIR)/$(TOP_MODULE).spef PART_INSTANCES='$(FLAT_PARTITIONS)' PART_CLOCK_PIN=clk \
	  $(if $(filter flat,$(3)),PART_NETLIST=$(4) PART_SPEF=$(FLAT_PART_SPEF)) OUTPUT_FILE=$(5)/$(1)_$(2)_$(3).tsv \
	  REFERENCE_FILE=$(5)/$(1)_$(2)_references.txt $(LAYOUT_RUN) flow/common/partition_pin_slack.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1 || true
	@grep -h "^pins: .* pins\|^pins: .*FAIL\|^lockup:\|^budget: .*mean" $(5)/$(1)_$(2)_$(3).log || tail -20 $(5)/$(1)_$(2)_$(3).log

endef

.PHONY: abstract-timing abstract-timing-case

abstract-timing:
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)
	$(foreach corner,$(ABSTRACT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call pin-session,$(mode),$(corner),abstract,$(ABSTRACT_PART_LIB_$(corner)),$(ABSTRACT_DIR))\
	  $(call pin-session,$(mode),$(corner),flat,$(FLAT_PART_NETLIST),$(ABSTRACT_DIR))))
	python3 scripts/abstract_timing.py --dir $(ABSTRACT_DIR) --modes $(FLAT_MODES) --corners $(ABSTRACT_CORNERS)

# Abstract timing cases
# The first case removes the timing arcs of fill_valid from a copy of the slow model, so the abstract view
# has no path where flat timing has one. The second takes the slow view as release 1.0 wrote it, without
# derates or margins, which is optimistic at the partition inputs. The third asks for a corner that was
# never timed.
ABSTRACT_CASE_DIR = $(BUILD)/tests/abstract_timing
ABSTRACT_CASE_LOG = $(ABSTRACT_CASE_DIR)/compare.log

abstract-timing-case: $(PART_FINAL_DIR)/done
	rm -rf $(ABSTRACT_CASE_DIR)
	mkdir -p $(ABSTRACT_CASE_DIR)
	@echo "abstract-timing-case: a partition model without the arcs of fill_valid"
	python3 tests/cases/abstract_timing/strip_pin_arcs.py --lib $(ABSTRACT_PART_LIB_slow) --pin fill_valid \
	  --out $(ABSTRACT_CASE_DIR)/mpr_part_slow.lib
	$(call pin-session,func,slow,abstract,$(ABSTRACT_CASE_DIR)/mpr_part_slow.lib,$(ABSTRACT_CASE_DIR))
	$(call pin-session,func,slow,flat,$(FLAT_PART_NETLIST),$(ABSTRACT_CASE_DIR))
	if python3 scripts/abstract_timing.py --dir $(ABSTRACT_CASE_DIR) --modes func --corners slow > $(ABSTRACT_CASE_LOG); then \
	  cat $(ABSTRACT_CASE_LOG); echo "abstract-timing-case: FAIL, the comparison passed the model"; exit 1; fi
	@cat $(ABSTRACT_CASE_LOG)
	@grep -q "^abstract-timing: FAIL func slow: u_part0/fill_valid has no setup path in the abstract view" $(ABSTRACT_CASE_LOG) \
	  || { echo "abstract-timing-case: FAIL, the missing paths of fill_valid were not named"; exit 1; }
	@echo "abstract-timing-case: the slow view written as release 1.0 wrote it, without derates or margins"
	mkdir -p $(ABSTRACT_CASE_DIR)/release_1_0
	$(call part-view,tests/cases/abstract_timing/release_1_0_view.tcl,$(ABSTRACT_CASE_DIR)/release_1_0,slow,\
	  $(ABSTRACT_CASE_DIR)/release_1_0/mpr_part_slow.lib)
	$(call pin-session,func,slow,abstract,$(ABSTRACT_CASE_DIR)/release_1_0/mpr_part_slow.lib,$(ABSTRACT_CASE_DIR)/release_1_0)
	$(call pin-session,func,slow,flat,$(FLAT_PART_NETLIST),$(ABSTRACT_CASE_DIR)/release_1_0)
	if python3 scripts/abstract_timing.py --dir $(ABSTRACT_CASE_DIR)/release_1_0 --modes func --corners slow > $(ABSTRACT_CASE_LOG); then \
	  cat $(ABSTRACT_CASE_LOG); echo "abstract-timing-case: FAIL, the comparison passed the release 1.0 view"; exit 1; fi
	@cat $(ABSTRACT_CASE_LOG)
	@grep -q "^abstract-timing: FAIL func slow: u_part[0-3]/[a-z_]*\[*[0-9]*\]* hold is .* ps more optimistic in the abstract view" $(ABSTRACT_CASE_LOG) \
	  || { echo "abstract-timing-case: FAIL, the optimistic hold of the release 1.0 view was not named"; exit 1; }
	@echo "abstract-timing-case: a corner that was not timed"
	if python3 scripts/abstract_timing.py --dir $(ABSTRACT_CASE_DIR) --modes func --corners fast > $(ABSTRACT_CASE_LOG); then \
	  cat $(ABSTRACT_CASE_LOG); echo "abstract-timing-case: FAIL, the comparison passed without sessions"; exit 1; fi
	@cat $(ABSTRACT_CASE_LOG)
	@grep -q "^abstract-timing: FAIL func fast: .*func_fast_abstract.tsv does not exist" $(ABSTRACT_CASE_LOG) \
	  || { echo "abstract-timing-case: FAIL, the missing session was not named"; exit 1; }
	@echo "abstract-timing-case: PASS, the comparison refused all three cases"

# Chain description cases
# The first case ties the scan input of a flop in the middle of partition chain 3 low, so that the chain
# stops short. The second clocks the lockup of u_part1's chain 3 from the branch of u_part0, where it would
# close on the wrong group's edge. The description must refuse both.
SCAN_CASE_DIR = $(BUILD)/tests/scan_chains
SCAN_CASE_EDIT = python3 tests/cases/netlist_sim/edit_netlist.py

# scan-case: case name, netlist arguments, finding that must be named
define scan-case
	if python3 scripts/scan_chains.py $(2) --out $(SCAN_CASE_DIR)/$(1) > $(SCAN_CASE_DIR)/$(1).log 2>&1; then \
	  cat $(SCAN_CASE_DIR)/$(1).log; echo "scan-chains-case: FAIL, the description passed $(1)"; exit 1; fi
	@tail -1 $(SCAN_CASE_DIR)/$(1).log
	@grep -q "^scan_chains: FAIL, $(strip $(3))" $(SCAN_CASE_DIR)/$(1).log \
	  || { echo "scan-chains-case: FAIL, $(1) was not named"; exit 1; }
endef

.PHONY: scan-chains-case

scan-chains-case:
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	@echo "scan-chains-case: a partition chain cut in the middle"
	$(SCAN_CASE_EDIT) --netlist $(FINAL_PART_NETLIST) --module mpr_part --out $(SCAN_CASE_DIR)/part_open.v scan_open 3 354
	$(call scan-case,part_open,--part $(SCAN_CASE_DIR)/part_open.v,partition: from scan_in\[3\]$(comma) chain stops at net)
	@echo "scan-chains-case: a lockup on another partition's clock branch"
	$(SCAN_CASE_EDIT) --netlist $(FINAL_TOP_NETLIST) --module mpr_top --out $(SCAN_CASE_DIR)/top_lockup.v lockup_clock 1 3 0
	$(call scan-case,top_lockup,--part $(FINAL_PART_NETLIST) --top $(SCAN_CASE_DIR)/top_lockup.v,\
	  top: lockup u_scan_lockup1.g_bit\[3\].u_latch on scan_in_p1\[3\] is clocked from the part0 tree)
	@echo "scan-chains-case: PASS, the description refused both netlists"
