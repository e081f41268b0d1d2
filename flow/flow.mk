# Flow stages

include tools/tools.mk

BUILD ?= build
PICTURE_TOOL ?= openroad

# content-key: files, settings
# A stage's folder is named after a hash of its inputs' content, so a fresh checkout with new file
# dates reuses every stage whose inputs are unchanged, and a changed input starts a new folder.
content-key = $(shell { cat $(sort $(1)) /dev/null; printf '%s' '$(strip $(2))'; } | sha256sum | cut -c1-12)

design-files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz OA_$(vt)_FF_nldm_211120.lib.gz \
  SEQ_$(vt)_FF_nldm_220123.lib SIMPLE_$(vt)_FF_nldm_211120.lib.gz))

# Cells barred
# Synthesis maps no scan flop, since the flow swaps them in after the floorplan, and no DFFHQx4, which
# has no scan twin. The layout flow may size scan flops but adds no plain flop or other clock gate.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN* DFFLQ* DFFASR* DHL* DLL*

# Partition inputs
PART_DESIGN = designs/mpr_part.json
PART_FILES ?= $(call design-files,$(PART_DESIGN))
PART_PARAMETERS ?=
PART_SDC = constraints/mpr_part/func.sdc
PART_SDC_FILES = constraints/boundary.sdc constraints/derates.sdc $(wildcard constraints/mpr_part/*.sdc)
PART_CONFIG = flow/mpr_part/config.mk
PART_FLOORPLAN_SCRIPTS = $(PART_CONFIG) flow/mpr_part/floorplan.tcl flow/mpr_part/pins.tcl \
  flow/mpr_part/scan_swap.tcl flow/mpr_part/macros.tcl flow/mpr_part/pdn.tcl
PART_PLACE_SCRIPTS = flow/mpr_part/scan_stitch.tcl flow/common/write_def.tcl flow/common/report_timing.tcl \
  flow/common/report_cells.tcl flow/common/picture.tcl

# Partition stage folders
PART_SYNTH_KEY := $(call content-key,$(PART_FILES) $(PART_SDC_FILES) tools/synth.tcl tools/tools.mk,\
  $(PART_FILES) $(PART_PARAMETERS) $(SYNTH_DONT_USE))
PART_SYNTH_DIR := $(BUILD)/mpr_part/synth/$(PART_SYNTH_KEY)
PART_NETLIST := $(PART_SYNTH_DIR)/mpr_part.v
PART_FLOORPLAN_KEY := $(call content-key,$(PART_FLOORPLAN_SCRIPTS) $(PART_SDC_FILES),$(PART_SYNTH_KEY) $(FLOW_DONT_USE))
PART_FLOORPLAN_DIR := $(BUILD)/mpr_part/floorplan/$(PART_FLOORPLAN_KEY)
PART_PLACE_KEY := $(call content-key,$(PART_PLACE_SCRIPTS),$(PART_FLOORPLAN_KEY))
PART_PLACE_DIR := $(BUILD)/mpr_part/place/$(PART_PLACE_KEY)
PART_RESULTS = results/asap7/mpr_part/base

.PHONY: synth-part floorplan-part place-part

# Partition synthesis
synth-part: $(PART_NETLIST)
	@mkdir -p $(BUILD)/mpr_part/synth
	cmp -s $(PART_NETLIST) $(BUILD)/mpr_part/synth/mpr_part.v || cp $(PART_NETLIST) $(BUILD)/mpr_part/synth/mpr_part.v

$(PART_NETLIST):
	@test -n "$(strip $(PART_FILES))" || { echo "synth-part: $(PART_DESIGN) lists no files"; exit 1; }
	$(call run-synthesis,$(PART_SYNTH_DIR),mpr_part,$(PART_FILES),$(PART_SDC),$(PART_PARAMETERS),,fakeram7_256x32,rst_n,$(SYNTH_DONT_USE))

# Partition floorplan
floorplan-part: synth-part $(PART_FLOORPLAN_DIR)/done
	cp $(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.def $(BUILD)/mpr_part/floorplan/mpr_part.def

$(PART_FLOORPLAN_DIR)/done: $(PART_NETLIST)
	rm -rf $(PART_FLOORPLAN_DIR)
	mkdir -p $(PART_FLOORPLAN_DIR)
	$(call run-flow,$(PART_FLOORPLAN_DIR),$(PART_CONFIG),$(PART_NETLIST),floorplan,$(FLOW_DONT_USE),$(PART_FLOORPLAN_DIR)/flow.log)
	$(call run-def,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.odb,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.def)
	$(call run-cells,$(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/2_floorplan.odb,$(PART_FLOORPLAN_DIR)/floorplan_cells.rpt)
	touch $@

# Partition placement
# The placement folder starts from a copy of the floorplan's results and runs only the placement steps.
place-part: floorplan-part $(PART_PLACE_DIR)/done
	cp $(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def $(BUILD)/mpr_part/place/mpr_part.def
	cp $(PART_PLACE_DIR)/$(PART_RESULTS)/scan_chains.txt $(BUILD)/mpr_part/place/scan_chains.txt
	@grep -h "^wns\|^tns\|^cells: total\|^vt:\|^utilization" $(PART_PLACE_DIR)/placed_timing.rpt $(PART_PLACE_DIR)/placed_cells.rpt

$(PART_PLACE_DIR)/done: $(PART_FLOORPLAN_DIR)/done
	rm -rf $(PART_PLACE_DIR)
	mkdir -p $(PART_PLACE_DIR)/$(PART_RESULTS)
	cp -p $(PART_FLOORPLAN_DIR)/$(PART_RESULTS)/* $(PART_PLACE_DIR)/$(PART_RESULTS)/
	$(call run-flow,$(PART_PLACE_DIR),$(PART_CONFIG),$(PART_NETLIST),do-place,$(FLOW_DONT_USE),$(PART_PLACE_DIR)/flow.log)
	$(call run-def,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_3_place_gp.odb,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_3_place_gp.def)
	$(call run-def,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def)
	$(call run-cells,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_PLACE_DIR)/placed_cells.rpt)
	$(call run-timing,$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.odb,$(PART_SDC),$(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib,$(FAST_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib,$(PART_PLACE_DIR)/placed_timing.rpt)
	LEF_FILES='$(PLATFORM_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef' DEF_FILE=$(PART_PLACE_DIR)/$(PART_RESULTS)/3_place.def \
	  IMAGE_FILE=$(PART_PLACE_DIR)/mpr_part_place.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -threads $(TOOL_THREADS) -exit flow/common/picture.tcl > $(PART_PLACE_DIR)/picture.log 2>&1
	touch $@

# Top inputs
# The partition stays a black box in the top's netlist. Until its views exist, synthesis takes its outputs
# as due at 40% of the period and its inputs as needed at 60%, which matches the partition's port budgets.
TOP_DESIGN = design.json
TOP_FILES ?= $(call design-files,$(TOP_DESIGN))
TOP_SDC = constraints/mpr_top/func.sdc
TOP_SDC_FILES = constraints/boundary.sdc constraints/derates.sdc $(wildcard constraints/mpr_top/*.sdc)
TOP_SYNTH_KEY := $(call content-key,$(TOP_FILES) $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk,\
  $(TOP_FILES) $(SYNTH_DONT_USE))
TOP_SYNTH_DIR := $(BUILD)/mpr_top/synth/$(TOP_SYNTH_KEY)
TOP_NETLIST := $(TOP_SYNTH_DIR)/mpr_top.v

.PHONY: synth-top

# Top synthesis
synth-top: $(TOP_NETLIST)
	@mkdir -p $(BUILD)/mpr_top/synth
	cmp -s $(TOP_NETLIST) $(BUILD)/mpr_top/synth/mpr_top.v || cp $(TOP_NETLIST) $(BUILD)/mpr_top/synth/mpr_top.v

$(TOP_NETLIST):
	@test -n "$(strip $(TOP_FILES))" || { echo "synth-top: $(TOP_DESIGN) lists no files"; exit 1; }
	$(call run-synthesis,$(TOP_SYNTH_DIR),mpr_top,$(TOP_FILES),$(TOP_SDC),,mpr_part,fakeram7_256x256,rst_n pix_rst_n axi_rst_n,$(SYNTH_DONT_USE))
