# Oise-MPR build and checks

.DEFAULT_GOAL := help

# Thread counts
# Layout results repeat exactly only at a fixed thread count, so every stage runs with eight.
TOOL_THREADS ?= 8
BACKEND_THREADS ?= 8

include flow/top.mk
include flow/views.mk
include model/model.mk
include tools/sim.mk
include tools/netlist_sim.mk
include tools/base_equivalence.mk
include scripts/checks.mk
include scripts/clock_leaves.mk
include scripts/coupling.mk
include scripts/ir.mk
include scripts/reports.mk
include scripts/trace.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help ci function-part function-top signoff-part signoff-top

help:
	@echo "Every target builds and checks release 2.0's engine, or with ENGINE=parity the parity-protected derivative."
	@echo "make ci              checks run on every landing, for both engines"
	@echo "make python-env      the Python packages of requirements.txt in a virtual environment in build/python"
	@echo "make prerequisites-ci, prerequisites-signoff"
	@echo "                     commands, files and Python packages that make ci and make signoff need"
	@echo "make prerequisites-case"
	@echo "                     a missing command and package that the check must name"
	@echo "make function-part   partition design, testbench, mutants and coverage"
	@echo "make function-top    top design, testbench, mutants and coverage"
	@echo "make place-part      partition through detailed placement"
	@echo "make place-top       top through detailed placement"
	@echo "make cts-part        partition clock tree and repair"
	@echo "make check-clock-leaves"
	@echo "                     clock leaf buffers kept off the rails of the SRAM clock buffers and off the row ends"
	@echo "                     beside the SRAMs, on the post-tree databases of both levels (also"
	@echo "                     check-clock-leaves-part, -top)"
	@echo "make check-clock-leaves-case"
	@echo "                     a leaf on a bank clock buffer's rail, a leaf on a row end beside a staging SRAM and a"
	@echo "                     missing database, which the check must refuse"
	@echo "make route-part      partition global and detailed routing"
	@echo "make eco-part        partition crosstalk repair on the routed database"
	@echo "make final-part      partition fill, final reports and GDS"
	@echo "make views-part      partition LEF and Liberty for each corner"
	@echo "make views           hand-off views of both levels in build/views"
	@echo "make model           protocol models (outside CI)"
	@echo "make model-case      altered copies of the protocol models that the checker must refuse"
	@echo "make signoff         both levels of both engines to GDS, their sign-off runs and the project's own checks"
	@echo "make base-equivalence"
	@echo "                     base levels of this RTL proved equal to release 2.0's, each synthesized from"
	@echo "                     both RTLs (base-equivalence-case: a planted difference that the proof must find)"
	@echo "make cts-top, route-top, eco-top, final-top   the top back end by stage"
	@echo "make flat-timing     flat timing of both final levels in every mode and corner, and the setup margin"
	@echo "                     at SS apart from the lockups, flat and with the partition view"
	@echo "make vt-mix          SLVT share of each level and of the whole engine"
	@echo "make ENGINE=parity check-floorplan-parity-case"
	@echo "                     a parity SRAM turned away from its strip, which the floorplan check must refuse"
	@echo "make flat-timing-case, vt-mix-case"
	@echo "                     bad inputs that those checks must refuse"
	@echo "make noise-margins   receiver margins and driver holding resistance in ngspice, for the crosstalk bound"
	@echo "make coupling-edges  fastest edges of the routed top's long nets at FF"
	@echo "make coupling-top    crosstalk estimate of the routed top (also coupling-part; coupling-case: bad inputs)"
	@echo "make scan-chains     chain description of both routed levels (scan-chains-case: bad netlists)"
	@echo "make abstract-timing the partition's Liberty view against flat timing at every partition pin, mode"
	@echo "                     and corner; it fails where the view is more than 1 ps optimistic"
	@echo "make abstract-timing-case"
	@echo "                     bad inputs that the comparison must refuse"
	@echo "make scan-sim-part   scan shift simulation of the routed partition (also scan-sim-top)"
	@echo "make reset-sim-part  four-state reset simulation of the routed partition (also reset-sim-top)"
	@echo "make scan-sim-part-case, scan-sim-top-case, reset-sim-part-case, reset-sim-top-case"
	@echo "                     bad inputs that those simulations must refuse"
	@echo "make sim-shift       shift testbenches of both levels in the four-state simulator"
	@echo "make sim-compare     port traces of the top's misses+raster run in the four-state simulator and Verilator"
	@echo "make sim-compare-all, sim-compare-case"
	@echo "                     the same for every top sign-off run, and altered traces that it must refuse"
	@echo "make power-part-shift, power-top-shift, power-top-hit"
	@echo "                     power and IR runs of the shift and all-hit configurations"
	@echo "make ir-sum          IR drop of both levels at peak, per rail and mode (ir-sum-case: bad inputs)"
	@echo "make bumps-top       bump feed points of the top from its final DEF"
	@echo "make ir-located      top drop with each partition's current at its own pins (ir-located-case: bad input)"
	@echo "make ir-sum-tree     IR drop of both levels after the clock tree, calibrated on the routed sign-off runs"
	@echo "                     (ir-sum-tree-case: bad inputs)"
	@echo "make ir-located-tree the post-tree sum with each partition's current at its own pins, after ir-sum-tree"
	@echo "                     (ir-located-tree-case: bad input)"
	@echo "make ir-maps         drop maps of both levels and modes for the documents"
	@echo "make top-reports     cell growth records of both levels and the top's exceptions (top-reports-case: bad inputs)"
	@echo "make path-classes    setup paths of both placed levels by class (SRAM outputs, crossbar, wake-up, fill bus, ...)"
	@echo "make trace-setup TRACE_OLD_BUILD=DIR, trace-setup-case"
	@echo "                     the top's setup paths of two releases side by side (TRACE_OLD_PART_LIB: the earlier view)"
	@echo "make trace-ir TRACE_OLD_BUILD=DIR, trace-ir-case"
	@echo "                     the drop of both levels of two releases, split by group of load"
	@echo "make part-cell-growth"
	@echo "                     the partition's cell growth record alone (top-cell-growth: the top's)"

# Function checks
function-part:
	$(SIGNOFF) run signoff/$(PART_LEVEL).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(PART_LEVEL).function

function-top:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(TOP_LEVEL).function

# Python environment
# The checks' Python packages, pinned in requirements.txt, are installed into a virtual environment in the
# build folder, which also sees the machine's own packages, and its bin folder comes first on PATH in every
# recipe, so each python3 below is that environment's. make ci and make signoff make it before their first
# stage, from PyPI or the index that pip is set to; a new requirements.txt makes it again.
PYTHON_ENV = $(abspath $(BUILD))/python
PYTHON_ENV_STAMP = $(PYTHON_ENV)/requirements-$(shell sha256sum requirements.txt | cut -c1-12)
ifeq ($(filter $(PYTHON_ENV)/bin,$(subst :, ,$(PATH))),)
export PATH := $(PYTHON_ENV)/bin:$(PATH)
endif

.PHONY: python-env

python-env: $(PYTHON_ENV_STAMP)

$(PYTHON_ENV_STAMP):
	rm -rf $(PYTHON_ENV)
	python3 -m venv --system-site-packages $(PYTHON_ENV)
	$(PYTHON_ENV)/bin/python3 -m pip install --quiet -r requirements.txt
	touch $@

# Prerequisites
# Each list holds what a later step of the target runs or imports, so a missing one stops the target before
# its first stage.
LANDING_COMMANDS = $(SIGNOFF) $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(PICTURE_TOOL) python3 make sha256sum patch tar
LANDING_PYTHON = tools scripts/ir_sum.py scripts/check_floorplan.py tests/cases/check_floorplan tests/cases/placement_gate
SIGNOFF_COMMANDS = $(LANDING_COMMANDS) verilator klayout timeout
SIGNOFF_PYTHON = tools scripts $(filter-out tests/cases/prerequisites,$(wildcard tests/cases/*))
PREREQUISITE_PATHS = $(FLOW_HOME)/Makefile $(PLATFORM_DIR)/lib/NLDM $(PLATFORM_DIR)/lef

.PHONY: prerequisites-ci prerequisites-signoff

prerequisites-ci: python-env
	python3 scripts/prerequisites.py --target ci --commands $(LANDING_COMMANDS) --paths $(PREREQUISITE_PATHS) \
	  --python $(LANDING_PYTHON) --requirements requirements.txt

prerequisites-signoff: python-env
	python3 scripts/prerequisites.py --target signoff --commands $(SIGNOFF_COMMANDS) --paths $(PREREQUISITE_PATHS) \
	  --python $(SIGNOFF_PYTHON) --requirements requirements.txt

# Prerequisite cases
# The check must name a command that is not installed and a package that a script imports but no machine has.
PREREQUISITE_CASE_LOG = $(BUILD)/tests/prerequisites.log

.PHONY: prerequisites-case

prerequisites-case:
	mkdir -p $(dir $(PREREQUISITE_CASE_LOG))
	if python3 scripts/prerequisites.py --target case --commands python3 mpr-absent-command --paths $(FLOW_HOME)/Makefile \
	  --python tests/cases/prerequisites --requirements requirements.txt > $(PREREQUISITE_CASE_LOG); then \
	  cat $(PREREQUISITE_CASE_LOG); echo "prerequisites-case: FAIL, the check passed"; exit 1; fi
	@cat $(PREREQUISITE_CASE_LOG)
	@grep -q "^prerequisites: case MISSING command mpr-absent-command" $(PREREQUISITE_CASE_LOG) \
	  && grep -q "^prerequisites: case MISSING Python package mpr_absent_package (" $(PREREQUISITE_CASE_LOG) \
	  || { echo "prerequisites-case: FAIL, the missing command or package was not named"; exit 1; }
	@echo "prerequisites-case: PASS, the check refused both"

# Landing checks
# The checks of both engines run in lanes side by side, each in a make of its own that takes its steps one
# at a time. The layout lane keeps the flow's eight threads, each top's function checks take three jobs
# and the lane of simulations and bad-input cases one, 15 in all, the machine's cores. The port trace comparison in both simulators needs a Verilator build of the top testbench that
# takes over an hour, so it runs in make signoff and not here, as does the proof that the base engine
# equals release 2.0.
CI_DIR = $(BUILD)/ci
CI_LANES = layout function-top-base function-top-parity light

# Steps of each lane
# Each group of steps is one make. The early runs start in a make of their own, so that each partition's
# reads the placed DEF that the group before it wrote, and the partitions' function checks take the
# layout lane's threads once its layout steps are done. The gate's cases spoil the base partition.
CI_LAYOUT_BASE = gpl-part gate-case equiv-part place-part check-floorplan-part
CI_LAYOUT_PARITY = ENGINE=parity gpl-part equiv-part place-part check-floorplan-part
CI_EARLY_BASE = early-part early-top
CI_EARLY_PARITY = ENGINE=parity early-part early-top
CI_FUNCTION_PART_BASE = function-part SIGNOFF_JOBS=$(TOOL_THREADS)
CI_FUNCTION_PARITY_PART = ENGINE=parity function-part SIGNOFF_JOBS=$(TOOL_THREADS)
CI_FUNCTION_TOP_BASE = function-top SIGNOFF_JOBS=3
CI_FUNCTION_TOP_PARITY = ENGINE=parity function-top SIGNOFF_JOBS=3
CI_LIGHT_BASE = prerequisites-case sim-part sim-top sim-shift ir-sum-case check-floorplan-case coupling-case
CI_LIGHT_PARITY = ENGINE=parity sim-part sim-top sim-shift

.PHONY: ci-steps $(addprefix ci-lane-,$(CI_LANES))

ci: prerequisites-ci
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --keep-going ci-steps
	@echo "ci: every landing check passed"

ci-steps: $(addprefix ci-lane-,$(CI_LANES))

# ci-lane: lane, variables that hold its groups of steps
# A group starts only once the one before it has passed. Every line of the lane is shown with the lane's
# name as it comes, and kept in the lane's log.
define ci-lane
	@echo "ci: lane $(1) starts"
	@start=$$(date +%s); \
	  { (set -e; $(foreach group,$(2),$(MAKE) --no-print-directory -j 1 $($(group));)); \
	    echo $$? > $(CI_DIR)/$(1).status; } 2>&1 | tee $(CI_DIR)/$(1).log | sed -u 's/^/$(1): /'; \
	  status=$$(cat $(CI_DIR)/$(1).status); \
	  echo "ci: lane $(1) ended with status $$status after $$(($$(date +%s) - start)) s"; \
	  exit $$status
endef

ci-lane-layout:
	$(call ci-lane,layout,CI_LAYOUT_BASE CI_LAYOUT_PARITY CI_EARLY_BASE CI_EARLY_PARITY CI_FUNCTION_PART_BASE \
	  CI_FUNCTION_PARITY_PART)

ci-lane-function-top-base:
	$(call ci-lane,function-top-base,CI_FUNCTION_TOP_BASE)

ci-lane-function-top-parity:
	$(call ci-lane,function-top-parity,CI_FUNCTION_TOP_PARITY)

ci-lane-light:
	$(call ci-lane,light,CI_LIGHT_BASE CI_LIGHT_PARITY)


# Routed netlists
# The netlist simulations and the chain description read them. Point these at other netlists to check those.
FINAL_PART_NETLIST ?= $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).v
FINAL_TOP_NETLIST ?= $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).v

# Chain description for the test team
# The table goes into the documents, and the flop order of every chain stays in the build folder. The
# document quotes the shift lines of the last IR sum, and says so where its runs read other views.
# The scan enable tree is timed at each corner on the routed database beside each netlist, with its extraction.
# Point SCAN_CHAINS_DIR and SCAN_CHAINS_DOC elsewhere to describe other netlists. The derivative's chains have
# a description of their own.
.PHONY: scan-chains

SCAN_ENABLE_CORNERS = slow typical fast
SCAN_CHAINS_DIR ?= $(CHECKS_DIR)/scan_chains
SCAN_CHAINS_DOC ?= $(if $(filter parity,$(ENGINE)),doc/scan_chains_parity.rst,doc/scan_chains.rst)
SCAN_CHAINS_COMMAND ?= make $(if $(filter parity,$(ENGINE)),ENGINE=parity )scan-chains

# scan-enable-timing: level, netlist, libraries, corner
define scan-enable-timing
	$(call run-layout-script,flow/common/scan_enable_timing.tcl,$(SCAN_CHAINS_DIR)/scan_enable_$(1)_$(4).log,\
	  DB_FILE=$(abspath $(2:.v=.odb)) SPEF_FILE=$(abspath $(2:.v=.spef)) CORNER_NAME=$(4) LIB_FILES='$(3)',^scan-enable:)
	@grep -h "^scan-enable:" $(SCAN_CHAINS_DIR)/scan_enable_$(1)_$(4).log

endef

scan-chains:
	@mkdir -p $(SCAN_CHAINS_DIR)
	$(foreach corner,$(SCAN_ENABLE_CORNERS),\
	  $(call scan-enable-timing,part,$(FINAL_PART_NETLIST),$(PART_CORNER_LIBS_$(corner)),$(corner)))
	$(foreach corner,$(SCAN_ENABLE_CORNERS),\
	  $(call scan-enable-timing,top,$(FINAL_TOP_NETLIST),$(TOP_CORNER_LIBS_$(corner)),$(corner)))
	python3 scripts/scan_chains.py --part $(FINAL_PART_NETLIST) --top $(FINAL_TOP_NETLIST) --out $(SCAN_CHAINS_DIR) \
	  --doc $(SCAN_CHAINS_DOC) --command "$(SCAN_CHAINS_COMMAND)" --ir-sum $(IR_SUM_LOG) \
	  --ir-runs $(IR_PART_SHIFT) $(IR_TOP_SHIFT) \
	  --enable-timing $(foreach level,part top,$(foreach corner,$(SCAN_ENABLE_CORNERS),$(SCAN_CHAINS_DIR)/scan_enable_$(level)_$(corner).log))

# Layout pictures for the documents
# The routed pictures are cut to 400 pixels and 16 colours so that they stay small in the repository.
.PHONY: pictures
pictures: final-part final-top
	@command -v magick > /dev/null || { echo "pictures: install the imagemagick package"; exit 1; }
	magick $(PART_FINAL_DIR)/$(PART_MODULE)_final.png -resize 400x -colors 16 -strip doc/images/$(PART_MODULE)_final.png
	magick $(TOP_FINAL_DIR)/$(TOP_MODULE)_final.png -resize 400x -colors 16 -strip doc/images/$(TOP_MODULE)_final.png

# Whole sign-off
# Both engines are built to GDS. Each partition is signed off before its top, which reads its result, and
# the project's own checks run on the hand-off views of each engine. The bad inputs test the checks rather
# than a design, so they and the proof that the base engine equals release 2.0 run once, with the base
# engine, and the derivative's own case with the derivative. Every step runs, and the target fails at the
# end if any of them failed.
SIGNOFF_ENGINES = base parity
SIGNOFF_STEPS = signoff-part signoff-top sim-compare-all power-part-shift power-top-hit power-top-shift ir-sum ir-located \
  ir-sum-tree ir-located-tree flat-timing abstract-timing vt-mix scan-chains scan-sim-part scan-sim-top reset-sim-part \
  reset-sim-top check-floorplan-part check-floorplan-top coupling-top coupling-part check-clock-leaves
SIGNOFF_ONCE_STEPS = base-equivalence base-equivalence-case check-floorplan-top-case ir-sum-case \
  ir-located-case ir-sum-tree-case ir-located-tree-case flat-timing-case vt-mix-case scan-chains-case abstract-timing-case \
  scan-sim-part-case scan-sim-top-case reset-sim-part-case reset-sim-top-case top-reports-case check-clock-leaves-case
SIGNOFF_PARITY_STEPS = check-floorplan-parity-case

.PHONY: signoff signoff-part signoff-top

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=

signoff-part: views-part synth-part
	$(SIGNOFF) run signoff/$(PART_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(PART_LEVEL)

signoff-top: final-top
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP_LEVEL)

# The port trace comparisons need only the RTL and build Verilator models for over an hour, so they run in a
# lane of their own beside the layouts, sign-off runs and checks, which run one engine after the other.
# The comparison's bad traces come from the base engine's Verilator model, so they follow in that lane.
# Each lane names its failed steps in a file of its own.
SIGNOFF_LOG_DIR = $(BUILD)/signoff/logs
SIGNOFF_TRACE_STEPS = sim-compare-all

signoff: prerequisites-signoff
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f $(SIGNOFF_LOG_DIR)/*.failed
	@{ for engine in $(SIGNOFF_ENGINES); do for step in $(SIGNOFF_TRACE_STEPS); do \
	    echo "signoff: make ENGINE=$$engine $$step"; \
	    $(MAKE) --no-print-directory ENGINE=$$engine $$step || echo "$$engine:$$step" >> $(SIGNOFF_LOG_DIR)/traces.failed; \
	  done; done; \
	  echo "signoff: make sim-compare-case"; \
	  $(MAKE) --no-print-directory ENGINE=base sim-compare-case || echo "base:sim-compare-case" >> $(SIGNOFF_LOG_DIR)/traces.failed; \
	  } > $(SIGNOFF_LOG_DIR)/traces.log 2>&1 & \
	traces=$$!; \
	echo "signoff: port trace comparisons in $(SIGNOFF_LOG_DIR)/traces.log"; \
	for engine in $(SIGNOFF_ENGINES); do \
	  echo "signoff: $$engine engine, layout"; \
	  $(MAKE) --no-print-directory ENGINE=$$engine views-part synth-part final-top || echo "$$engine:layout" >> $(SIGNOFF_LOG_DIR)/levels.failed; \
	  for step in $(filter-out $(SIGNOFF_TRACE_STEPS),$(SIGNOFF_STEPS)); do \
	    echo "signoff: make ENGINE=$$engine $$step"; \
	    $(MAKE) --no-print-directory ENGINE=$$engine $$step || echo "$$engine:$$step" >> $(SIGNOFF_LOG_DIR)/levels.failed; done; done; \
	for step in $(SIGNOFF_ONCE_STEPS); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory ENGINE=base $$step || echo "base:$$step" >> $(SIGNOFF_LOG_DIR)/levels.failed; done; \
	for step in $(SIGNOFF_PARITY_STEPS); do \
	  echo "signoff: make ENGINE=parity $$step"; \
	  $(MAKE) --no-print-directory ENGINE=parity $$step || echo "parity:$$step" >> $(SIGNOFF_LOG_DIR)/levels.failed; done; \
	wait $$traces || echo "traces:lane" >> $(SIGNOFF_LOG_DIR)/traces.failed; \
	cat $(SIGNOFF_LOG_DIR)/traces.log; \
	failed=$$(cat $(SIGNOFF_LOG_DIR)/*.failed 2> /dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in $$failed"; exit 1; fi
	@echo "signoff: every engine, level and check passed"
