# Traces between releases

# Builds to compare
# The earlier release is read from a build folder of its own, which must be given. Its partition view is
# the slow hand-off Liberty, or any slow view of the same partition where the traced paths stay in the top.
TRACE_OLD_BUILD ?=
TRACE_NEW_BUILD ?= $(BUILD)
TRACE_OLD_PART_LIB ?= $(TRACE_OLD_BUILD)/mpr_part/final/mpr_part_slow.lib
TRACE_NEW_PART_LIB ?= $(TRACE_NEW_BUILD)/mpr_part/final/mpr_part_slow.lib
TRACE_NAMES ?= 1.0.1 1.1
TRACE_DIR = $(BUILD)/trace

# Setup paths to follow
# The worst endpoint of each release must be among the traced ones, and each endpoint is also traced from
# the startpoints named here, so that the same path can be compared where the worst one differs.
TRACE_ENDPOINTS ?= u_plane_setup.product[36]$$_DFF_P_/D u_cmd_decoder.start_waiting$$_SDFFE_PP0P_/D
TRACE_STARTPOINTS ?= u_plane_setup.axis[1]$$_DFFE_PP_/CLK u_plane_setup.term[1]$$_DFFE_PP_/CLK s_cmd_tvalid s_cmd_tdata[0]
TRACE_CONE_PINS ?= u_plane_setup.product*/D
TRACE_TIMER ?= sta -no_splash -threads 4 -exit

.PHONY: trace-setup

# trace-session: release name, build folder, partition view, log
define trace-session
	@echo "trace-setup: timing $(1) from $(2)"
	@RELEASE=$(1) LIB_FILES='$(FLAT_LIBS_slow) $(3)' TOP_MODULE=mpr_top TOP_NETLIST=$(2)/mpr_top/final/mpr_top.v \
	  TOP_SPEF=$(2)/mpr_top/final/mpr_top.spef SDC_FILE=constraints/mpr_top/func.sdc WORST_COUNT=10 \
	  ENDPOINTS='$(TRACE_ENDPOINTS)' STARTPOINTS='$(TRACE_STARTPOINTS)' CONE_PINS='$(TRACE_CONE_PINS)' \
	  CONE_FILE=$(TRACE_DIR)/cone_$(1).tsv $(TRACE_TIMER) scripts/setup_trace.tcl > $(4) 2>&1 \
	  || { grep "^trace:" $(4) || tail -20 $(4); exit 1; }
	@grep "^trace: .* \(reads\|linked\|cone\)" $(4)
endef

# Setup paths of both releases at SS in the functional mode
trace-setup:
	@test -n "$(TRACE_OLD_BUILD)" || { echo "trace-setup: FAIL, give TRACE_OLD_BUILD, the build folder of the earlier release"; exit 1; }
	rm -rf $(TRACE_DIR)/setup_*.log
	mkdir -p $(TRACE_DIR)
	$(call trace-session,$(word 1,$(TRACE_NAMES)),$(TRACE_OLD_BUILD),$(TRACE_OLD_PART_LIB),$(TRACE_DIR)/setup_$(word 1,$(TRACE_NAMES)).log)
	$(call trace-session,$(word 2,$(TRACE_NAMES)),$(TRACE_NEW_BUILD),$(TRACE_NEW_PART_LIB),$(TRACE_DIR)/setup_$(word 2,$(TRACE_NAMES)).log)
	python3 scripts/setup_trace.py --old $(TRACE_DIR)/setup_$(word 1,$(TRACE_NAMES)).log \
	  --new $(TRACE_DIR)/setup_$(word 2,$(TRACE_NAMES)).log --old-cone $(TRACE_DIR)/cone_$(word 1,$(TRACE_NAMES)).tsv \
	  --new-cone $(TRACE_DIR)/cone_$(word 2,$(TRACE_NAMES)).tsv --old-build $(TRACE_OLD_BUILD) \
	  --new-build $(TRACE_NEW_BUILD) --names $(TRACE_NAMES) > $(TRACE_DIR)/setup_trace.txt; \
	  status=$$?; cat $(TRACE_DIR)/setup_trace.txt; exit $$status

# Bad input for the setup trace
# The case copies the later release's timer log and adds a line that no path report holds, where a latch
# would lend time to its path. The comparison must stop on it and name it.
TRACE_CASE_DIR = $(BUILD)/tests/setup_trace
TRACE_NEW_LOG = $(TRACE_DIR)/setup_$(word 2,$(TRACE_NAMES)).log

.PHONY: trace-setup-case

trace-setup-case:
	@test -f $(TRACE_NEW_LOG) || { echo "trace-setup-case: FAIL, $(TRACE_NEW_LOG) is missing, run make trace-setup first"; exit 1; }
	rm -rf $(TRACE_CASE_DIR)
	mkdir -p $(TRACE_CASE_DIR)
	@echo "trace-setup-case: a path report with a line that the comparison does not know"
	sed '0,/library setup time/s//library setup time\n                       12.00 1353.90   time borrowed from endpoint/' \
	  $(TRACE_NEW_LOG) > $(TRACE_CASE_DIR)/borrowed.log
	if python3 scripts/setup_trace.py --old $(TRACE_CASE_DIR)/borrowed.log --new $(TRACE_NEW_LOG) \
	  --old-cone $(TRACE_DIR)/cone_$(word 2,$(TRACE_NAMES)).tsv --new-cone $(TRACE_DIR)/cone_$(word 2,$(TRACE_NAMES)).tsv \
	  --old-build $(TRACE_NEW_BUILD) --new-build $(TRACE_NEW_BUILD) > $(TRACE_CASE_DIR)/borrowed.txt; then \
	  cat $(TRACE_CASE_DIR)/borrowed.txt; echo "trace-setup-case: FAIL, the comparison passed the bad log"; exit 1; fi
	@tail -1 $(TRACE_CASE_DIR)/borrowed.txt
	@grep -q "^setup-trace: FAIL, .*borrowed.log, path to .*: unparsed line: 12.00 1353.90   time borrowed from endpoint" \
	  $(TRACE_CASE_DIR)/borrowed.txt || { echo "trace-setup-case: FAIL, the unknown line was not named"; exit 1; }
	@echo "trace-setup-case: PASS, the comparison refused the bad log"

# Sign-off runs whose drop is split
# The top's runs are its functional runs over the fill window, each with its configuration folder, and the
# partition's its runs over the all-hit window. The cells within TRACE_IR_RADIUS um of the later release's
# worst point on VDD at the top, and within TRACE_PART_RADIUS um of its worst point on VSS in the partition,
# are counted apart as near.
TRACE_OLD_IR_RUN ?= $(TRACE_OLD_BUILD)/signoff/mpr_top
TRACE_NEW_IR_RUN ?= $(TRACE_NEW_BUILD)/signoff/mpr_top
TRACE_OLD_PART_RUN ?= $(TRACE_OLD_BUILD)/signoff/mpr_part
TRACE_NEW_PART_RUN ?= $(TRACE_NEW_BUILD)/signoff/mpr_part
TRACE_OLD_CONFIG_DIR ?= signoff
TRACE_NEW_CONFIG_DIR ?= signoff
TRACE_BUMPS ?= signoff/mpr_top.bumps.toml
TRACE_IR_RADIUS ?= 10
TRACE_PART_RADIUS ?= 3

.PHONY: trace-ir

# ir-trace-session: folder, release name, sign-off run, configuration folder, DEF, LEF files, prepare arguments
define ir-trace-session
	@echo "trace-ir: loads of $(2) from $(3)"
	python3 scripts/ir_trace.py prepare --name $(2) --run $(3) --config-dir $(4) --def $(5) $(7) --out $(1)
	$(call run-layout-script,scripts/ir_trace.tcl,$(1)/network.log,\
	  LEF_FILES='$(PLATFORM_LEFS) $(6)' LIB_FILES='$(TYPICAL_LIBS)' DEF_FILE=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_RC_TCL=flow/mpr_top/layer_rc.tcl OUTPUT_DIR=$(abspath $(1)) SUPPLY=$(IR_SUPPLY),^ir-trace:\|Error)
	@grep -h "^ir-trace:" $(1)/network.log
endef

# top-trace-session: release name, build folder, sign-off run, configuration folder
define top-trace-session
	$(call ir-trace-session,$(TRACE_DIR)/ir_top_$(1),$(1),$(3),$(4),$(2)/mpr_top/final/mpr_top.def,\
	  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(2)/mpr_part/final/mpr_part.lef,\
	  --bumps $(TRACE_BUMPS) --point-run $(TRACE_NEW_IR_RUN) --radius $(TRACE_IR_RADIUS))
endef

# part-trace-session: release name, build folder, sign-off run
define part-trace-session
	$(call ir-trace-session,$(TRACE_DIR)/ir_part_$(1),$(1),$(3),signoff,$(2)/mpr_part/final/mpr_part.def,\
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef,\
	  --window hit --point-run $(TRACE_NEW_PART_RUN) --point-rail VSS --radius $(TRACE_PART_RADIUS))
endef

# Drop of both levels and releases by group of load
trace-ir:
	@test -n "$(TRACE_OLD_BUILD)" || { echo "trace-ir: FAIL, give TRACE_OLD_BUILD, the build folder of the earlier release"; exit 1; }
	rm -rf $(TRACE_DIR)/ir_top_* $(TRACE_DIR)/ir_part_*
	mkdir -p $(TRACE_DIR)
	$(call top-trace-session,$(word 1,$(TRACE_NAMES)),$(TRACE_OLD_BUILD),$(TRACE_OLD_IR_RUN),$(TRACE_OLD_CONFIG_DIR))
	$(call top-trace-session,$(word 2,$(TRACE_NAMES)),$(TRACE_NEW_BUILD),$(TRACE_NEW_IR_RUN),$(TRACE_NEW_CONFIG_DIR))
	$(call part-trace-session,$(word 1,$(TRACE_NAMES)),$(TRACE_OLD_BUILD),$(TRACE_OLD_PART_RUN))
	$(call part-trace-session,$(word 2,$(TRACE_NAMES)),$(TRACE_NEW_BUILD),$(TRACE_NEW_PART_RUN))
	python3 scripts/ir_trace.py report $(foreach name,$(TRACE_NAMES),$(TRACE_DIR)/ir_top_$(name)) > $(TRACE_DIR)/ir_trace_top.txt; \
	  status=$$?; cat $(TRACE_DIR)/ir_trace_top.txt; exit $$status
	python3 scripts/ir_trace.py report $(foreach name,$(TRACE_NAMES),$(TRACE_DIR)/ir_part_$(name)) > $(TRACE_DIR)/ir_trace_part.txt; \
	  status=$$?; cat $(TRACE_DIR)/ir_trace_part.txt; exit $$status

# Bad input for the drop trace
# The case sets the earlier release's top beside the later release's partition, whose run counted another
# window of the workload. The report must refuse to compare them.
.PHONY: trace-ir-case

trace-ir-case:
	@test -f $(TRACE_DIR)/ir_part_$(word 2,$(TRACE_NAMES))/summary.json || \
	  { echo "trace-ir-case: FAIL, run make trace-ir first"; exit 1; }
	mkdir -p $(BUILD)/tests
	@echo "trace-ir-case: a top run beside a partition run"
	if python3 scripts/ir_trace.py report $(TRACE_DIR)/ir_top_$(word 1,$(TRACE_NAMES)) \
	  $(TRACE_DIR)/ir_part_$(word 2,$(TRACE_NAMES)) > $(BUILD)/tests/trace_ir_case.log; then \
	  cat $(BUILD)/tests/trace_ir_case.log; echo "trace-ir-case: FAIL, the report compared the two"; exit 1; fi
	@cat $(BUILD)/tests/trace_ir_case.log
	@grep -q "^ir-trace: FAIL, .*ir_part_$(word 2,$(TRACE_NAMES)) counts another window than" $(BUILD)/tests/trace_ir_case.log \
	  || { echo "trace-ir-case: FAIL, the unlike runs were not named"; exit 1; }
	@echo "trace-ir-case: PASS, the report refused the unlike runs"
