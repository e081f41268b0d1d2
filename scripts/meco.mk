# Metal-only ECO of release 1.2

MECO_DIR = $(BUILD)/mpr_top_meco
MECO_DESIGN = designs/mpr_top_meco.json

# Patched sources
# The design list names each patched file under build/mpr_top_meco/src and every other file at its
# project path. Every file that a patch touches must be named there from the patched copy, or the
# checks would read the unpatched one. The patches are applied in this order, each only if it exists.
MECO_PATCHES ?= $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
MECO_SRC = $(MECO_DIR)/src
MECO_SRC_PREFIX = build/mpr_top_meco/src/
MECO_LISTED := $(shell python3 -c 'import json; design = json.load(open("$(MECO_DESIGN)")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')
MECO_NAMED = $(patsubst $(MECO_SRC_PREFIX)%,%,$(filter $(MECO_SRC_PREFIX)%,$(MECO_LISTED)))
MECO_TOUCHED := $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(MECO_PATCHES) /dev/null | sort -u)
MECO_UNNAMED = $(filter-out $(MECO_NAMED),$(MECO_TOUCHED))
MECO_TREE = $(sort $(MECO_NAMED) $(MECO_TOUCHED))
MECO_COPIED = $(wildcard $(MECO_TREE))
MECO_SRC_KEY := $(call content-key,$(MECO_PATCHES) $(MECO_COPIED),$(MECO_PATCHES) $(MECO_COPIED) $(MECO_NAMED))
MECO_SRC_DIR := $(MECO_SRC)/$(MECO_SRC_KEY)

.PHONY: meco-src synth-meco

meco-src: $(MECO_SRC_DIR)/done
	@for file in $(MECO_TREE); do \
	  test -f $(MECO_SRC_DIR)/$$file || { echo "meco-src: FAIL, $$file is missing from $(MECO_SRC_DIR)"; exit 1; }; \
	  cmp -s $(MECO_SRC_DIR)/$$file $(MECO_SRC)/$$file || { mkdir -p $(MECO_SRC)/$$(dirname $$file) \
	    && cp -p $(MECO_SRC_DIR)/$$file $(MECO_SRC)/$$file; }; done
	@echo "meco-src: $(words $(MECO_TREE)) files in $(MECO_SRC), patched by $(or $(MECO_PATCHES),nothing)"

# Copy the listed files and apply each patch
# Patch runs without fuzz, so a hunk whose context has moved is a reject, and any reject fails the stage.
$(MECO_SRC_DIR)/done:
	@test -z "$(MECO_UNNAMED)" || { echo "meco-src: FAIL, $(MECO_DESIGN) does not name the patched copy of $(MECO_UNNAMED)"; exit 1; }
	rm -rf $(MECO_SRC_DIR).partial
	mkdir -p $(MECO_SRC_DIR).partial
	cp --parents $(MECO_COPIED) $(MECO_SRC_DIR).partial/
	@for patch in $(MECO_PATCHES); do \
	  echo "meco-src: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MECO_SRC_DIR).partial -i $(abspath .)/$$patch \
	    > $(MECO_SRC_DIR).partial/$$(basename $$patch).log 2>&1 \
	    || { cat $(MECO_SRC_DIR).partial/$$(basename $$patch).log; echo "meco-src: FAIL, $$patch does not apply"; exit 1; }; \
	  done
	mv $(MECO_SRC_DIR).partial $(MECO_SRC_DIR)
	touch $@

# Reference synthesis of the patched RTL
# The same script, constraints and settings as the top's own synthesis, on the keyed copy of the patched
# files. The netlist is the reference of the ECO's equivalence check.
MECO_RTL := $(call design-files,$(MECO_DESIGN))
MECO_FILES = $(patsubst $(MECO_SRC_PREFIX)%,$(MECO_SRC_DIR)/%,$(MECO_RTL))
MECO_PROJECT_FILES = $(filter-out $(MECO_SRC_PREFIX)%,$(MECO_RTL))
MECO_SYNTH_KEY := $(call content-key,$(MECO_PROJECT_FILES) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk,\
  $(MECO_SRC_KEY) $(MECO_RTL) $(SYNTH_DONT_USE))
MECO_SYNTH_DIR := $(MECO_DIR)/synth/$(MECO_SYNTH_KEY)
MECO_NETLIST := $(MECO_SYNTH_DIR)/mpr_top.v

synth-meco: meco-src $(MECO_NETLIST)
	cmp -s $(MECO_NETLIST) $(MECO_DIR)/synth/mpr_top.v || cp $(MECO_NETLIST) $(MECO_DIR)/synth/mpr_top.v

$(MECO_NETLIST): $(MECO_SRC_DIR)/done
	$(call run-synthesis,$(MECO_SYNTH_DIR),mpr_top,$(MECO_FILES),$(TOP_SDC),,mpr_part,fakeram7_256x256,rst_n pix_rst_n axi_rst_n,$(SYNTH_DONT_USE))

# Patched source cases
# The first patch touches a file that the design list names at its project path, and the second holds a
# hunk that does not apply. The stage must refuse both. Each runs in a build folder of its own.
MECO_SRC_CASES = tests/cases/meco_src
MECO_SRC_CASE_DIR = $(BUILD)/tests/meco_src

# meco-src-case: patch, finding that must be named
define meco-src-case
	if $(MAKE) --no-print-directory meco-src BUILD=$(MECO_SRC_CASE_DIR)/$(basename $(notdir $(1))) MECO_PATCHES=$(1) \
	  > $(MECO_SRC_CASE_DIR)/$(basename $(notdir $(1))).log 2>&1; then \
	  cat $(MECO_SRC_CASE_DIR)/$(basename $(notdir $(1))).log; echo "meco-src-case: FAIL, $(1) was accepted"; exit 1; fi
	@grep "^meco-src: FAIL" $(MECO_SRC_CASE_DIR)/$(basename $(notdir $(1))).log
	@grep -q "^meco-src: FAIL, $(2)" $(MECO_SRC_CASE_DIR)/$(basename $(notdir $(1))).log \
	  || { echo "meco-src-case: FAIL, $(1) was not refused for its fault"; exit 1; }
endef

.PHONY: meco-src-case

meco-src-case:
	rm -rf $(MECO_SRC_CASE_DIR)
	mkdir -p $(MECO_SRC_CASE_DIR)
	@echo "meco-src-case: a patch of a file that the design list names at its project path"
	$(call meco-src-case,$(MECO_SRC_CASES)/unnamed.patch,$(MECO_DESIGN) does not name the patched copy of rtl/top/mpr_axi_reader.sv)
	@echo "meco-src-case: a patch with a hunk that does not apply"
	$(call meco-src-case,$(MECO_SRC_CASES)/stale.patch,$(MECO_SRC_CASES)/stale.patch does not apply)
	@echo "meco-src-case: PASS, the stage refused both patches"

# Frozen start
# The ECO starts from a copy of release 1.1's final database, and the sign-off compares with the DEF of the
# same database. The rebuilt DEF, netlist and SDC must equal those of release 1.1's release run (final
# stage key f0148fdd180b at commit 78bdc52), whose sums eco/release-1.1.sha256 keeps. The .odb and .gds
# files carry the time at which they were written, so they differ from run to run and are not compared.
MECO_START = $(MECO_DIR)/start
MECO_RELEASE_SUMS = eco/release-1.1.sha256

# meco-start-sums: folder, sums file
# One shell command, so that a case can run it and read its status.
define meco-start-sums
result=$$(cd $(1) 2>&1 && sha256sum --check --strict $(abspath $(2)) 2>&1); status=$$?; \
  printf '%s\n' "$$result" | sed 's/^/meco-start: /'; \
  if [ $$status -eq 0 ]; then echo "meco-start: PASS, $(1) holds release 1.1's final DEF, netlist and SDC"; \
  else echo "meco-start: FAIL, $(1) does not match $(2)"; fi; \
  [ $$status -eq 0 ]
endef

.PHONY: meco-start meco-start-case

meco-start: final-top
	rm -rf $(MECO_START)
	mkdir -p $(MECO_START)
	cp -p $(BUILD)/mpr_top/final/mpr_top.odb $(BUILD)/mpr_top/final/mpr_top.def $(BUILD)/mpr_top/final/mpr_top.v $(MECO_START)/
	cp -p $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.sdc $(MECO_START)/
	@$(call meco-start-sums,$(MECO_START),$(MECO_RELEASE_SUMS))

# Frozen start cases
# The first sums file gives the DEF a sum that differs in one digit, and the second case takes the SDC
# away from a folder that links the start's other files. The comparison must refuse both.
MECO_START_CASE_DIR = $(BUILD)/tests/meco_start

meco-start-case:
	@test -f $(MECO_START)/mpr_top.def || { echo "meco-start-case: FAIL, $(MECO_START) is empty; run make meco-start first"; exit 1; }
	rm -rf $(MECO_START_CASE_DIR)
	mkdir -p $(MECO_START_CASE_DIR)/sdc_missing
	@echo "meco-start-case: a DEF sum that differs in one digit"
	if ( $(call meco-start-sums,$(MECO_START),tests/cases/meco_start/altered_def.sha256) ) \
	  > $(MECO_START_CASE_DIR)/altered_def.log 2>&1; then \
	  cat $(MECO_START_CASE_DIR)/altered_def.log; echo "meco-start-case: FAIL, the comparison passed"; exit 1; fi
	@cat $(MECO_START_CASE_DIR)/altered_def.log
	@grep -q "^meco-start: mpr_top.def: FAILED$$" $(MECO_START_CASE_DIR)/altered_def.log \
	  && grep -q "^meco-start: mpr_top.v: OK$$" $(MECO_START_CASE_DIR)/altered_def.log \
	  || { echo "meco-start-case: FAIL, the DEF alone was not named"; exit 1; }
	@echo "meco-start-case: a start without its SDC"
	ln -s $(abspath $(MECO_START))/mpr_top.def $(abspath $(MECO_START))/mpr_top.v $(MECO_START_CASE_DIR)/sdc_missing/
	if ( $(call meco-start-sums,$(MECO_START_CASE_DIR)/sdc_missing,$(MECO_RELEASE_SUMS)) ) \
	  > $(MECO_START_CASE_DIR)/sdc_missing.log 2>&1; then \
	  cat $(MECO_START_CASE_DIR)/sdc_missing.log; echo "meco-start-case: FAIL, the comparison passed"; exit 1; fi
	@cat $(MECO_START_CASE_DIR)/sdc_missing.log
	@grep -q "^meco-start: 6_final.sdc: FAILED open or read$$" $(MECO_START_CASE_DIR)/sdc_missing.log \
	  || { echo "meco-start-case: FAIL, the missing SDC was not named"; exit 1; }
	@echo "meco-start-case: PASS, the comparison refused both"


# Sign-off of the ECO's top
# The ECO's own runs and checks write into folders of their own, so release 1.1's results stay.
MECO_FINAL = $(MECO_DIR)/final
MECO_SIGNOFF = $(BUILD)/signoff/mpr_top_meco
MECO_HIT = $(BUILD)/signoff/mpr_top_meco_hit
MECO_SHIFT = $(BUILD)/signoff/mpr_top_meco_shift
MECO_CHECKS = $(BUILD)/checks/meco

.PHONY: signoff-meco power-top-hit-meco power-top-shift-meco

signoff-meco: meco synth-meco
	$(SIGNOFF) run signoff/mpr_top_meco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(MECO_SIGNOFF)

power-top-hit-meco: meco-src
	$(SIGNOFF) run signoff/mpr_top_hit.toml --only power -j $(IR_JOBS) -D top_build=$(MECO_DIR) -D top_design=$(MECO_DESIGN) \
	  --out $(MECO_HIT)

power-top-shift-meco:
	$(PART_SHIFT_POWER_WRITE)
	$(SIGNOFF) run signoff/mpr_top_shift.toml --only power,ir -j $(IR_JOBS) -D top_build=$(MECO_DIR) --out $(MECO_SHIFT)

# Project checks on the ECO's top
# Each runs the recipe of release 1.1's check with the ECO's files and a folder of its own. The partition
# is release 1.1's in every one of them.
MECO_IR_RUNS = IR_TOP_FUNC=$(MECO_SIGNOFF) IR_TOP_HIT=$(MECO_HIT) IR_TOP_SHIFT=$(MECO_SHIFT) IR_TOP_DEF=$(MECO_FINAL)/mpr_top.def
MECO_COMPARE_RUNS = +test=misses+raster +test=keep_repeat+keep_off+keep_volume

.PHONY: flat-timing-meco vt-mix-meco coupling-meco scan-sim-meco reset-sim-meco ir-sum-meco ir-located-meco
.PHONY: sim-compare-meco scan-chains-meco meco-checks

flat-timing-meco:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(MECO_FINAL) FLAT_DIR=$(MECO_CHECKS)/flat_timing

vt-mix-meco:
	$(MAKE) --no-print-directory vt-mix FLAT_TOP_DIR=$(MECO_FINAL)

coupling-meco:
	$(MAKE) --no-print-directory coupling-top FLAT_TOP_DIR=$(MECO_FINAL) COUPLING_DIR=$(MECO_CHECKS)/coupling

scan-sim-meco:
	$(MAKE) --no-print-directory scan-sim-top FINAL_TOP_NETLIST=$(MECO_FINAL)/mpr_top.v NETLIST_SIM_DIR=$(MECO_CHECKS)/netlist_sim

reset-sim-meco:
	$(MAKE) --no-print-directory reset-sim-top FINAL_TOP_NETLIST=$(MECO_FINAL)/mpr_top.v NETLIST_SIM_DIR=$(MECO_CHECKS)/netlist_sim

ir-sum-meco:
	$(MAKE) --no-print-directory ir-sum $(MECO_IR_RUNS) IR_SUM_LOG=$(MECO_CHECKS)/ir_sum.log

ir-located-meco:
	$(MAKE) --no-print-directory ir-located $(MECO_IR_RUNS) IR_LOCATED_DIR=$(MECO_CHECKS)/ir_located

sim-compare-meco: meco-src
	$(MAKE) --no-print-directory sim-compare SIM_COMPARE_DIR=$(MECO_CHECKS)/simcompare SIM_COMPARE_DESIGN=$(MECO_DESIGN) \
	  SIM_COMPARE_RUNS='$(MECO_COMPARE_RUNS)'

# The chain description of the ECO's top stays in the build folder, with the shift lines of its own IR sum.
scan-chains-meco:
	$(MAKE) --no-print-directory scan-chains FINAL_TOP_NETLIST=$(MECO_FINAL)/mpr_top.v SCAN_CHAINS_DIR=$(MECO_CHECKS)/scan_chains \
	  SCAN_CHAINS_DOC=$(MECO_CHECKS)/scan_chains/scan_chains.rst SCAN_CHAINS_COMMAND='make scan-chains-meco' \
	  IR_SUM_LOG=$(MECO_CHECKS)/ir_sum.log IR_TOP_SHIFT=$(MECO_SHIFT)

# Every check of the ECO's top
# Every step runs, after the ECO's sign-off run, whose power and drop the IR sums read, and the target fails
# at the end if any of them failed.
MECO_CHECK_STEPS = power-top-hit-meco power-top-shift-meco ir-sum-meco ir-located-meco flat-timing-meco vt-mix-meco \
  coupling-meco scan-chains-meco scan-sim-meco reset-sim-meco sim-compare-meco

meco-checks:
	@failed=""; for step in $(MECO_CHECK_STEPS); do \
	  echo "meco-checks: make $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	  if [ -n "$$failed" ]; then echo "meco-checks: FAIL in$$failed"; exit 1; fi
	@echo "meco-checks: every check of the ECO's top passed"
