# Flow stages

include tools/tools.mk

BUILD ?= build

# Speed grade
# Release 2.0 builds the 1.2 GHz grade. Its levels have sign-off configurations, design lists and build
# folders of their own, and constraints/grades.sdc holds the clock of each grade.
GRADE = 1200
PICTURE_TOOL ?= openroad

# Engine
# ENGINE=parity builds the parity-protected derivative instead of release 2.0's engine. It has modules,
# levels, design lists, constraints, flow settings and build folders of its own, 256x34 banks, and a
# 256x32 parity SRAM beside each staging SRAM. Its flow settings and constraints take in the base engine's
# and add what differs, so part-settings and top-settings name every file of a stage's settings, which its
# key hashes.
ENGINE ?= base
ifeq ($(ENGINE),base)
  PART_MODULE = mpr_part
  TOP_MODULE = mpr_top
  PART_LEVEL = mpr_part_$(GRADE)
  TOP_LEVEL = mpr_top_$(GRADE)
  BANK_MACRO = fakeram7_256x32
  STAGING_PARITY_MACRO =
  part-settings = flow/mpr_part/$(1).mk
  top-settings = flow/mpr_top/$(1).mk
else ifeq ($(ENGINE),parity)
  PART_MODULE = mprp_part
  TOP_MODULE = mprp_top
  PART_LEVEL = mprp_part
  TOP_LEVEL = mprp_top
  BANK_MACRO = fakeram7_256x34
  STAGING_PARITY_MACRO = fakeram7_256x32
  part-settings = flow/mprp_part/$(1).mk flow/mpr_part/$(1).mk flow/mprp_part/parity.mk
  top-settings = flow/mprp_top/$(1).mk flow/mpr_top/$(1).mk flow/mprp_top/parity.mk
else
  $(error ENGINE is $(ENGINE), but only base and parity are built)
endif
STAGING_MACRO = fakeram7_256x256
export PART_MODULE TOP_MODULE
CHECKS_DIR = $(BUILD)/checks/$(ENGINE)
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib
BANK_LEF = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef
STAGING_LIBS = $(foreach macro,$(STAGING_MACRO) $(STAGING_PARITY_MACRO),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
STAGING_LEFS = $(foreach macro,$(STAGING_MACRO) $(STAGING_PARITY_MACRO),$(PLATFORM_DIR)/lef/$(macro).lef)

# content-key: files, settings
# A stage's folder is named after a hash of its inputs' content, so a fresh checkout with new file
# dates reuses every stage whose inputs are unchanged, and a changed input starts a new folder.
content-key = $(shell { cat $(sort $(1)) /dev/null; printf '%s' '$(strip $(2))'; } | sha256sum | cut -c1-12)

design-files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# design-includes: the bodies that the RTL includes, which key synthesis as its files do
design-includes = $(shell python3 -c 'import json, glob; print(" ".join(sorted(name for folder in json.load(open("$(1)"))["inc"] for name in glob.glob(folder + "/*.svh"))))')

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
  SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz))

# Crosstalk repair on a routed database
# The check lists the nets over the crosstalk bound on the route stage's extraction, and the level's ECO
# script mends them. The rounds go on with the ECO's own extraction until no net is over the bound, a
# round changes nothing or COUPLING_ECO_ROUNDS have run. The first round always runs the script, which
# leaves a database without work unchanged. The last database becomes the stage's 5_route.odb.
COUPLING_ECO_ROUNDS = 8
ECO_FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Spacing steps of the repair
# A spaced net that is still over the bound takes the next factor of the minimum spacing. With the
# kit's pitches, 2, 4 and 6 keep one, two and three free tracks beside the net on every signal layer.
COUPLING_SPACINGS = 2 4 6

# coupling-eco: level, folder, route folder, results path, ECO script, libraries for the check,
# environment of the ECO script
define coupling-eco
	database=$(abspath $(3)/$(4)/5_route.odb); spef=$(3)/stage.spef; def="--def $(3)/$(4)/5_route.def"; \
	round=1; \
	while :; do \
	  list=$(abspath $(2))/round$$round.tsv; \
	  $(COUPLING_CHECK) --level $(1) --spef $$spef $$def --liberty $(6) --over-file $$list \
	    > $(2)/round$$round.log 2>&1; \
	  test -f $$list || { tail -5 $(2)/round$$round.log; exit 1; }; \
	  nets=$$(($$(wc -l < $$list) - 1)); \
	  echo "eco: round $$round, $$nets nets over the crosstalk bound"; \
	  if [ $$round -gt $(COUPLING_ECO_ROUNDS) ] || { [ $$round -gt 1 ] && [ $$nets -eq 0 ]; }; then break; fi; \
	  mkdir -p $(2)/round$$round; \
	  $(call run-layout-script,$(5),$(2)/round$$round/eco.log,DB_FILE=$$database COUPLING_LIST=$$list \
	    COUPLING_SPACINGS='$(COUPLING_SPACINGS)' OUTPUT_DIR=$(abspath $(2))/round$$round $(7),^eco:\|Error); \
	  grep "^eco:" $(2)/round$$round/eco.log; \
	  database=$(abspath $(2))/round$$round/5_route.odb; \
	  test -f $(2)/round$$round/eco_end.spef || break; \
	  if grep -q "^eco: 0 drivers upsized" $(2)/round$$round/eco.log \
	    && grep -q "^eco: 0 nets get wider spacing" $(2)/round$$round/eco.log; then break; fi; \
	  spef=$(2)/round$$round/eco_end.spef; def=; round=$$((round + 1)); \
	done; \
	cp -p $$database $(2)/5_route.odb
endef

# Cells barred
# Synthesis maps no scan flop, since the flow swaps them in after the floorplan, and no DFFHQx4, which
# has no scan twin. The layout flow may size scan flops but adds no plain flop or other clock gate.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN* DFFLQ* DFFASR* DHL* DLL*

# Partition inputs
PART_DESIGN = designs/$(PART_LEVEL).json
PART_FILES ?= $(call design-files,$(PART_DESIGN))
PART_PARAMETERS ?=
PART_SDC = constraints/$(PART_MODULE)/func.sdc
PART_SDC_FILES = constraints/grades.sdc constraints/boundary.sdc constraints/derates.sdc $(wildcard constraints/mpr_part/*.sdc) \
  $(wildcard constraints/$(PART_MODULE)/*.sdc)
PART_CONFIG = flow/$(PART_MODULE)/config.mk
PART_FLOORPLAN_SCRIPTS = $(call part-settings,config) $(LAYOUT_TOOL_SETTINGS) flow/common/tracks.tcl flow/mpr_part/floorplan.tcl \
  flow/mpr_part/pins.tcl flow/mpr_part/scan_swap.tcl flow/mpr_part/macros.tcl flow/mpr_part/pdn.tcl
PART_GPL_SCRIPTS = flow/mpr_part/scan_stitch.tcl flow/common/scan_enable_tree.tcl flow/common/write_def.tcl
PART_PLACE_CONFIG = flow/$(PART_MODULE)/place.mk
PART_PLACE_SCRIPTS = $(call part-settings,place) flow/common/place_repair.tcl flow/common/place_legal_repair.tcl flow/common/spare_cells.tcl flow/common/write_def.tcl flow/common/report_timing.tcl flow/common/report_cells.tcl \
  flow/common/picture.tcl
PART_LIBS = $(SLOW_LIBS) $(BANK_LIB)
PART_MODES = func shift capture

# Partition stage folders
PART_SYNTH_KEY := $(call content-key,$(PART_FILES) $(call design-includes,$(PART_DESIGN)) $(PART_SDC_FILES) tools/synth.tcl tools/tools.mk,\
  $(PART_FILES) $(PART_PARAMETERS) $(SYNTH_DONT_USE))
PART_SYNTH_DIR := $(BUILD)/$(PART_LEVEL)/synth/$(PART_SYNTH_KEY)
PART_NETLIST := $(PART_SYNTH_DIR)/$(PART_MODULE).v
PART_FLOORPLAN_KEY := $(call content-key,$(PART_FLOORPLAN_SCRIPTS) $(PART_SDC_FILES),$(PART_SYNTH_KEY) $(FLOW_DONT_USE))
PART_FLOORPLAN_DIR := $(BUILD)/$(PART_LEVEL)/floorplan/$(PART_FLOORPLAN_KEY)
PART_GPL_KEY := $(call content-key,$(PART_GPL_SCRIPTS),$(PART_FLOORPLAN_KEY))
PART_GPL_DIR := $(BUILD)/$(PART_LEVEL)/gpl/$(PART_GPL_KEY)
PART_PLACE_KEY := $(call content-key,$(PART_PLACE_SCRIPTS),$(PART_GPL_KEY))
PART_PLACE_DIR := $(BUILD)/$(PART_LEVEL)/place/$(PART_PLACE_KEY)
PART_EQUIV_DIR := $(BUILD)/$(PART_LEVEL)/equiv/$(PART_GPL_KEY)
PART_RESULTS = results/asap7/$(PART_MODULE)/base

.PHONY: synth-part floorplan-part gpl-part place-part gate-case equiv-part early-part

# Partition synthesis
synth-part: $(PART_NETLIST)
	@mkdir -p $(BUILD)/$(PART_LEVEL)/synth
	cmp -s $(PART_NETLIST) $(BUILD)/$(PART_LEVEL)/synth/$(PART_MODULE).v || cp $(PART_NETLIST) $(BUILD)/$(PART_LEVEL)/synth/$(PART_MODULE).v

$(PART_NETLIST):
	@test -n "$(strip $(PART_FILES))" || { echo "synth-part: $(PART_DESIGN) lists no files"; exit 1; }
	$(call run-synthesis,$(PART_SYNTH_DIR),$(PART_MODULE),$(PART_FILES),$(PART_SDC),$(PART_PARAMETERS),,$(BANK_MACRO),rst_n,$(SYNTH_DONT_USE))

# Partition floorplan
floorplan-part: synth-part $(PART_FLOORPLAN_DIR)/done
	cp $(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.def $(BUILD)/$(PART_LEVEL)/floorplan/$(PART_MODULE).def

$(PART_FLOORPLAN_DIR)/done: $(PART_NETLIST)
	rm -rf $(PART_FLOORPLAN_DIR)
	mkdir -p $(PART_FLOORPLAN_DIR)
	$(call run-flow,$(PART_FLOORPLAN_DIR),$(PART_CONFIG),$(PART_NETLIST),floorplan,$(FLOW_DONT_USE),$(PART_FLOORPLAN_DIR)/flow.log)
	$(call run-def,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.odb,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.def)
	$(call run-cells,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.odb,$(PART_FLOORPLAN_DIR)/floorplan_cells.rpt)
	touch $@

# Partition global placement
# The folder starts from a copy of the floorplan's results and runs the global placement steps, which
# stitch the scan chains at their end.
$(PART_GPL_DIR)/done: $(PART_FLOORPLAN_DIR)/done
	rm -rf $(PART_GPL_DIR)
	mkdir -p $(PART_GPL_DIR)/$(PART_RESULTS)
	cp -p $(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/* $(PART_GPL_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_GPL_DIR),$(PART_CONFIG),$(PART_NETLIST),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
	  $(FLOW_DONT_USE),$(PART_GPL_DIR)/flow.log)
	$(call run-def,$(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.odb,$(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.def)
	touch $@

$(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.def: $(PART_GPL_DIR)/done

# Gate after global placement
# The gate reads the constraints of every mode, so it runs again on each call, also when only they changed.
PART_GATE_MODES = $(foreach mode,$(PART_MODES),$(mode) constraints/$(PART_MODULE)/$(mode).sdc)

gpl-part: floorplan-part $(PART_GPL_DIR)/done
	@mkdir -p $(BUILD)/$(PART_LEVEL)/gpl
	cp $(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.def $(BUILD)/$(PART_LEVEL)/gpl/$(PART_MODULE).def
	cp $(PART_GPL_DIR)/$(PART_RESULTS)/scan_chains.txt $(BUILD)/$(PART_LEVEL)/gpl/scan_chains.txt
	@echo "gate: $(PART_MODULE) after global placement, modes $(PART_MODES)"
	$(call run-layout-script,flow/common/placement_gate.tcl,$(PART_GPL_DIR)/gate.log,\
	  DB_FILE=$(abspath $(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.odb) LIB_FILES='$(PART_LIBS)' \
	  MODES='$(PART_GATE_MODES)',^gate:)
	@grep "^gate:" $(PART_GPL_DIR)/gate.log

# Gate cases
# Each case spoils the placed partition in one way, by constraints or by an edit of a copy of its database,
# and the gate must refuse it with the finding named.
GATE_CASES = tests/cases/placement_gate
GATE_CASE_DIR = $(BUILD)/tests/placement_gate
GATE_CASE_DB = $(abspath $(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.odb)

# gate-case-run: case name, database, modes, finding that must be named
define gate-case-run
	if DB_FILE=$(2) LIB_FILES='$(PART_LIBS)' MODES='$(3)' $(LAYOUT_RUN) flow/common/placement_gate.tcl \
	  > $(GATE_CASE_DIR)/$(1).log 2>&1; then echo "gate-case: FAIL, the gate passed $(1)"; exit 1; fi
	@grep "^gate:" $(GATE_CASE_DIR)/$(1).log
	@grep -q "^gate: FAIL $(strip $(4))" $(GATE_CASE_DIR)/$(1).log || { echo "gate-case: FAIL, $(1) was not named"; exit 1; }
endef

# gate-case-edit: case name
define gate-case-edit
	$(call run-layout-script,$(GATE_CASES)/$(1).tcl,$(GATE_CASE_DIR)/$(1)_edit.log,\
	  DB_FILE=$(GATE_CASE_DB) CASE_DB_FILE=$(abspath $(GATE_CASE_DIR))/$(1).odb)
	@grep "^case:" $(GATE_CASE_DIR)/$(1)_edit.log
endef

gate-case: $(PART_GPL_DIR)/done
	rm -rf $(GATE_CASE_DIR)
	mkdir -p $(GATE_CASE_DIR)
	@echo "gate-case: a constraint that names a missing port"
	$(call gate-case-run,missing_port,$(GATE_CASE_DB),func $(GATE_CASES)/missing_port.sdc,\
	  constraints: func: get_ports cfg_enable matches nothing)
	@echo "gate-case: a bank moved onto its neighbour"
	$(call gate-case-edit,bank_overlap)
	$(call gate-case-run,bank_overlap,$(abspath $(GATE_CASE_DIR))/bank_overlap.odb,$(PART_GATE_MODES),\
	  macros: .* overlaps )
	@echo "gate-case: a supply pin and the VDD straps on M5 cut"
	$(call gate-case-edit,supply_cut)
	$(call gate-case-run,supply_cut,$(abspath $(GATE_CASE_DIR))/supply_cut.odb,$(PART_GATE_MODES),\
	  supplies: 1 supply pins on no net)
	@grep -q "^gate: FAIL supplies: VDD is not one connected grid" $(GATE_CASE_DIR)/supply_cut.log \
	  || { echo "gate-case: FAIL, the parted VDD grid was not named"; exit 1; }
	@echo "gate-case: PASS, the gate refused every case"

# Equivalence after global placement
# The netlist of the stitched database is compared in functional mode, with scan_en held low and the scan
# outputs left out on both sides.
equiv-part: $(PART_EQUIV_DIR)/done

$(PART_EQUIV_DIR)/done: $(PART_GPL_DIR)/done
	rm -rf $(PART_EQUIV_DIR)
	mkdir -p $(PART_EQUIV_DIR)
	$(call run-layout-script,flow/common/write_netlist.tcl,$(PART_EQUIV_DIR)/netlist.log,\
	  DB_FILE=$(abspath $(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.odb) LIB_FILES='$(PART_LIBS)' \
	  REMOVED_PORTS='scan_out*' NETLIST_FILE=$(abspath $(PART_EQUIV_DIR))/$(PART_MODULE).v)
	$(call run-equivalence,$(PART_EQUIV_DIR)/check,$(PART_MODULE),$(PART_FILES),$(PART_PARAMETERS),\
	  $(PART_EQUIV_DIR)/$(PART_MODULE).v,$(PART_SYNTH_DIR)/hints,$(PART_LIBS),clk,scan_en,scan_out)
	touch $@

# Partition placement
# The folder starts from a copy of the global placement's results and runs the remaining placement steps.
place-part: floorplan-part $(PART_PLACE_DIR)/done
	cp $(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def $(BUILD)/$(PART_LEVEL)/place/$(PART_MODULE).def
	cp $(PART_PLACE_DIR)/$(PART_RESULTS)/scan_chains.txt $(BUILD)/$(PART_LEVEL)/place/scan_chains.txt
	@grep -h "^wns\|^tns\|^cells: total\|^vt:\|^utilization" $(PART_PLACE_DIR)/placed_timing.rpt $(PART_PLACE_DIR)/placed_cells.rpt

$(PART_PLACE_DIR)/done: $(PART_GPL_DIR)/done
	rm -rf $(PART_PLACE_DIR)
	mkdir -p $(PART_PLACE_DIR)/$(PART_RESULTS)
	cp -p $(PART_GPL_DIR)/$(PART_RESULTS)/* $(PART_PLACE_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_PLACE_DIR),$(PART_PLACE_CONFIG),$(PART_NETLIST),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
	  $(FLOW_DONT_USE),$(PART_PLACE_DIR)/flow.log)
	$(call run-def,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def)
	$(call run-cells,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_PLACE_DIR)/placed_cells.rpt)
	$(call run-timing,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_SDC),$(PART_LIBS),$(FAST_LIBS) $(BANK_LIB),$(PART_PLACE_DIR)/placed_timing.rpt)
	LEF_FILES='$(PLATFORM_LEFS) $(BANK_LEF)' DEF_FILE=$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def \
	  IMAGE_FILE=$(PART_PLACE_DIR)/$(PART_MODULE)_place.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/picture.tcl > $(PART_PLACE_DIR)/picture.log 2>&1
	touch $@

$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def: $(PART_PLACE_DIR)/done

# Early sign-off of the partition
# It reads the latest placed DEF: the full placement where it has been run, else the global placement.
EARLY_JOBS ?= $(TOOL_THREADS)
EARLY_PART_DEF = $(strip $(if $(wildcard $(PART_PLACE_DIR)/done),$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def,\
  $(PART_GPL_DIR)/$(PART_RESULTS)/3_3_place_gp.def))

early-part: $(EARLY_PART_DEF)
	$(SIGNOFF) run signoff/$(PART_LEVEL).toml -j $(EARLY_JOBS) --early $(EARLY_PART_DEF) --out $(BUILD)/signoff/$(PART_LEVEL).early

# Top inputs
# The partition stays a black box in the top's netlist. Until its views exist, synthesis takes its outputs
# as due at 40% of the period and its inputs as needed at 60%, which matches the partition's port budgets.
TOP_DESIGN = designs/$(TOP_LEVEL).json
TOP_FILES ?= $(call design-files,$(TOP_DESIGN))
TOP_SDC = constraints/$(TOP_MODULE)/func.sdc
TOP_SDC_FILES = constraints/grades.sdc constraints/boundary.sdc constraints/derates.sdc $(wildcard constraints/mpr_top/*.sdc) \
  $(wildcard constraints/$(TOP_MODULE)/*.sdc)
TOP_SYNTH_KEY := $(call content-key,$(TOP_FILES) $(call design-includes,$(TOP_DESIGN)) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk,\
  $(TOP_FILES) $(SYNTH_DONT_USE))
TOP_SYNTH_DIR := $(BUILD)/$(TOP_LEVEL)/synth/$(TOP_SYNTH_KEY)
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP_MODULE).v

.PHONY: synth-top

# Top synthesis
synth-top: $(TOP_NETLIST)
	@mkdir -p $(BUILD)/$(TOP_LEVEL)/synth
	cmp -s $(TOP_NETLIST) $(BUILD)/$(TOP_LEVEL)/synth/$(TOP_MODULE).v || cp $(TOP_NETLIST) $(BUILD)/$(TOP_LEVEL)/synth/$(TOP_MODULE).v

$(TOP_NETLIST):
	@test -n "$(strip $(TOP_FILES))" || { echo "synth-top: $(TOP_DESIGN) lists no files"; exit 1; }
	$(call run-synthesis,$(TOP_SYNTH_DIR),$(TOP_MODULE),$(TOP_FILES),$(TOP_SDC),,$(PART_MODULE),$(STAGING_MACRO) $(STAGING_PARITY_MACRO),rst_n pix_rst_n axi_rst_n,$(SYNTH_DONT_USE))
