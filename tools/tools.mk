# Tool commands and the rules that run them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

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

# run-def: database, DEF
define run-def
	DB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(PNR) -threads $(TOOL_THREADS) -exit flow/common/write_def.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# run-timing: database, SDC, slow libraries, fast libraries, report
define run-timing
	DB_FILE=$(abspath $(1)) SDC_FILE=$(abspath $(2)) SLOW_LIBS='$(3)' FAST_LIBS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -threads $(TOOL_THREADS) -exit flow/common/report_timing.tcl > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
endef

# run-cells: database, report
define run-cells
	DB_FILE=$(abspath $(1)) $(PNR) -threads $(TOOL_THREADS) -exit flow/common/report_cells.tcl > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef
