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
