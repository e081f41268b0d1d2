# Tool commands and the rules that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

# Layout tool settings
# laypnr's repair gives resets, inputs of blocks and wires over hardened blocks sharper edges than any
# limit asks for (its noise cures). Each level's floorplan hook sources this file, which turns them off
# in the database, and the flow repairs to the sign-off's limits and the project's wire rule instead
# (README.rst, section Repair of nets into and over blocks).
LAYOUT_TOOL_SETTINGS = tools/layout_settings.tcl
export LAYOUT_TOOL_SETTINGS_FILE = $(abspath $(LAYOUT_TOOL_SETTINGS))

# Synthesis settings
SYNTH_VT ?= LVT RVT SLVT
SYNTH_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_BITS ?= 8
SYNTH_SDC_DIRS ?= constraints /opt/signoff

# run-synthesis: out_dir, top, files, sdc, parameters, black boxes, macros, resets, cells barred
# Write into a scratch folder and rename it at the end, so a failed run never looks finished. An SDC line
# that synthesis could not run (SDC-002) fails the run.
define run-synthesis
	rm -rf $(1).partial
	mkdir -p $(1).partial
	@echo "synthesis: $(2) into $(1)"
	SYNTH_TOP='$(2)' SYNTH_OUTPUT='$(1).partial' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_MACROS='$(7)' SYNTH_RESETS='$(8)' \
	SYNTH_DONT_USE='$(9)' SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS='$(TOOL_THREADS)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_BITS='$(SYNTH_CLOCK_GATE_BITS)' \
	SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(SYNTH) tools/synth.tcl > $(1).partial/synth.log 2>&1 || { tail -30 $(1).partial/synth.log; exit 1; }
	@if grep -n 'SDC-002\|ERROR' $(1).partial/synth.log; then echo "synthesis: constraints not read in full"; exit 1; fi
	@grep 'FLOW-040' $(1).partial/synth.log
	mv $(1).partial $(1)
endef

# run-flow: work_home, design config, netlist, make targets, cells barred, log
# The layout flow runs from the project root, because the constraints source their shared parts by
# paths from there. DONT_USE_CELLS goes on the command line, since the platform's settings replace it.
define run-flow
	@echo "layout: $(4) in $(1)"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) \
	  WORK_HOME=$(abspath $(1)) FLOW_VARIANT=base OPENROAD_EXE=$(shell command -v $(PNR)) \
	  SYNTH_NETLIST_FILES=$(abspath $(3)) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS='$(5)' $(4) \
	  > $(6) 2>&1 || { tail -40 $(6); exit 1; }
endef

# Layout sessions
# A layout script runs from the project root, with the tool's threads pinned, and ends the session itself.
LAYOUT_RUN = $(PNR) -threads $(TOOL_THREADS) -exit

# run-layout-script: script, log, environment, lines to show on failure
define run-layout-script
	$(3) $(LAYOUT_RUN) $(1) > $(2) 2>&1 || { $(if $(4),grep -e '$(4)' $(2) ||) tail -30 $(2); exit 1; }
endef

# run-def: database, DEF
define run-def
	DB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYOUT_RUN) flow/common/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# run-timing: database, SDC, slow libraries, fast libraries, report
define run-timing
	DB_FILE=$(abspath $(1)) SDC_FILE=$(abspath $(2)) SLOW_LIBS='$(3)' FAST_LIBS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) flow/common/report_timing.tcl > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
endef

# run-cells: database, report
define run-cells
	DB_FILE=$(abspath $(1)) $(LAYOUT_RUN) flow/common/report_cells.tcl > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef

# Equivalence settings
# Synthesis turns wide enables into library clock gates, which the checker takes as enables. Scan flops
# behave as their functional twins while scan_en is held low.
EQUIV_BUDGET_S ?= 1200
EQUIV_KEYS = 'mode: replace' 'golden_x: free' 'coarse_cells: true' 'clock_gates: as_enables'

# run-equivalence: folder, top, RTL files, parameters, netlist, synthesis hints, libraries, clocks, constants,
# outputs removed from the netlist
# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one level below. Only exit 0 is a proof.
define run-equivalence
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(5) $(1)/inputs/netlist.v
	cp -r $(6) $(1)/inputs/hints
	@echo "equivalence: reference of $(2) from its RTL"
	$(SYNTH) ref --threads $(TOOL_THREADS) --top $(2) $(foreach parameter,$(4),-G $(parameter)) $(foreach lib,$(7),--lib $(lib)) \
	  $(foreach port,$(10),--remove-port $(port)) --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(3) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call yaml-list,$(foreach lib,$(7),'$(lib)'))]"; \
	  printf '%s\n' $(EQUIV_KEYS); \
	  echo "clock: [$(call yaml-list,$(foreach clock,$(8),'$(clock)'))]"; \
	  echo "constants: {$(subst @,$(space),$(call yaml-list,$(foreach name,$(9),$(name):@0)))}"; \
	  echo "hints: ['inputs/hints']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@echo "equivalence: $(strip $(5)) against the RTL of $(2), job $(1)/job.yaml"
	cd $$(realpath $(1)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; echo "equivalence: $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ]; then grep -h "diagnosis" run.log | head -12; \
	  echo "equivalence: FAIL, the checker exited with $$status"; exit 1; fi; }
	@echo "equivalence: PASS"
endef

# yaml-list: words joined by commas
comma := ,
empty :=
space := $(empty) $(empty)
yaml-list = $(subst $(space),$(comma)$(space),$(strip $(1)))
