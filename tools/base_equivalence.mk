# Base engine against release 2.0

# The derivative shares its RTL with the base engine, so with PARITY 0 both base levels must synthesize to
# netlists that are equal to those of release 2.0's RTL with the later mends of the base engine applied.
# Both sides run through the same synthesis script, constraints and cell bars from this checkout, so only
# the RTL differs.
BASE_RELEASE ?= 4d3fdc1
BASE_RELEASE_MENDS = tests/base_equivalence/interconnect_reset.patch
BASE_EQUIV_DIR = $(BUILD)/base-equivalence
BASE_EQUIV_CASE_DIR = $(BUILD)/tests/base_equivalence
BASE_EQUIV_CASE_PATCH = tests/cases/base_equivalence/inverted_bit.patch
BASE_EQUIV_LIBS = $(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
BASE_EQUIV_TOP_CLOCKS = clk pix_clk scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3

.PHONY: base-equivalence base-equivalence-part base-equivalence-top base-equivalence-case

base-equivalence: base-equivalence-part base-equivalence-top

# base-files: source folder, design list
# Make expands a whole recipe before its first line runs, so the list is read from a file that exists by then.
base-files = $(addprefix $(1)/,$(call design-files,$(2)))

# base-synthesis: folder, top, source folder, design list, constraints, black boxes, macros, resets
define base-synthesis
	rm -rf $(1)
	$(call run-synthesis,$(1),$(2),$(call base-files,$(3),$(4)),$(5),,$(6),$(7),$(8),$(SYNTH_DONT_USE))
endef

# base-proof: folder, top, golden netlist, candidate netlist, clocks, source folder of the black boxes' ports
# The black boxes' ports come from a reference of the current RTL, and the two netlists are compared register by
# register, since both keep the RTL's register names. The checker refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the real folder with its inputs one level below. Only exit 0 is a
# proof, and the exit status is kept in the folder for the case target.
define base-proof
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(3) $(1)/inputs/golden.v
	cp $(4) $(1)/inputs/candidate.v
	@echo "equivalence: ports of $(2)'s black boxes"
	$(SYNTH) ref --threads $(TOOL_THREADS) --top $(2) $(if $(filter mpr_top,$(2)),--blackbox mpr_part) $(foreach lib,$(BASE_EQUIV_LIBS),--lib $(lib)) \
	  -o $(1)/inputs/ports.v $(call base-files,$(6),designs/$(2)_1200.json) > $(1)/ports.log 2>&1 \
	  || { tail -20 $(1)/ports.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/golden.v', 'inputs/ports.v.boxes']"; \
	  echo "  - ['inputs/candidate.v', 'inputs/ports.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call yaml-list,$(foreach lib,$(BASE_EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: [$(call yaml-list,$(foreach clock,$(5),'$(clock)'))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@echo "equivalence: $(notdir $(4)) against $(notdir $(3)), job $(1)/job.yaml"
	cd $$(realpath $(1)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo $$status > status; grep -h "Verdict" run.log; echo "equivalence: $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ]; then grep -h "diagnosis\|differ" run.log | head -12; \
	  echo "equivalence: FAIL, the checker exited with $$status"; exit 1; fi; }
	@echo "equivalence: PASS, $(2) equals release 2.0's with its mends"
endef

# Take release 2.0's sources and apply the base engine's mends
$(BASE_EQUIV_DIR)/release/done: $(BASE_RELEASE_MENDS)
	rm -rf $(BASE_EQUIV_DIR)/release
	mkdir -p $(BASE_EQUIV_DIR)/release
	@echo "equivalence: release 2.0's RTL from $(BASE_RELEASE)"
	git archive $(BASE_RELEASE) rtl designs | tar -x -C $(BASE_EQUIV_DIR)/release
	for mend in $(BASE_RELEASE_MENDS); do echo "equivalence: mend $$mend"; \
	  patch -s -d $(BASE_EQUIV_DIR)/release -p1 < $$mend || exit 1; done
	touch $@

base-equivalence-part: $(BASE_EQUIV_DIR)/release/done
	$(call base-synthesis,$(BASE_EQUIV_DIR)/part/release,mpr_part,$(BASE_EQUIV_DIR)/release,$(BASE_EQUIV_DIR)/release/designs/mpr_part_1200.json,$(PART_SDC),,fakeram7_256x32,rst_n)
	$(call base-synthesis,$(BASE_EQUIV_DIR)/part/current,mpr_part,.,designs/mpr_part_1200.json,$(PART_SDC),,fakeram7_256x32,rst_n)
	$(call base-proof,$(BASE_EQUIV_DIR)/part/proof,mpr_part,$(BASE_EQUIV_DIR)/part/release/mpr_part.v,$(BASE_EQUIV_DIR)/part/current/mpr_part.v,clk,.)

base-equivalence-top: $(BASE_EQUIV_DIR)/release/done
	$(call base-synthesis,$(BASE_EQUIV_DIR)/top/release,mpr_top,$(BASE_EQUIV_DIR)/release,$(BASE_EQUIV_DIR)/release/designs/mpr_top_1200.json,$(TOP_SDC),mpr_part,fakeram7_256x256,rst_n pix_rst_n axi_rst_n)
	$(call base-synthesis,$(BASE_EQUIV_DIR)/top/current,mpr_top,.,designs/mpr_top_1200.json,$(TOP_SDC),mpr_part,fakeram7_256x256,rst_n pix_rst_n axi_rst_n)
	$(call base-proof,$(BASE_EQUIV_DIR)/top/proof,mpr_top,$(BASE_EQUIV_DIR)/top/release/mpr_top.v,$(BASE_EQUIV_DIR)/top/current/mpr_top.v,$(BASE_EQUIV_TOP_CLOCKS),.)

# Case: one inverted bit
# A copy of the current RTL with one bit of the partition inverted must be refused with a difference (exit 1),
# not merely left unproved.
base-equivalence-case: base-equivalence-part
	rm -rf $(BASE_EQUIV_CASE_DIR)
	mkdir -p $(BASE_EQUIV_CASE_DIR)/source
	git ls-files rtl designs | tar -c -T - | tar -x -C $(BASE_EQUIV_CASE_DIR)/source
	patch -s -d $(BASE_EQUIV_CASE_DIR)/source -p1 < $(BASE_EQUIV_CASE_PATCH)
	@echo "equivalence-case: $(BASE_EQUIV_CASE_PATCH) on a copy of the current RTL"
	$(call base-synthesis,$(BASE_EQUIV_CASE_DIR)/synth,mpr_part,$(BASE_EQUIV_CASE_DIR)/source,designs/mpr_part_1200.json,$(PART_SDC),,fakeram7_256x32,rst_n)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) base-equivalence-case-proof; then \
	  echo "equivalence-case: FAIL, the proof passed a planted difference"; exit 1; fi
	@status=$$(cat $(BASE_EQUIV_CASE_DIR)/proof/status 2>/dev/null); if [ "$$status" != 1 ]; then \
	  echo "equivalence-case: FAIL, the checker ended with '$$status', not with a difference"; exit 1; fi
	@echo "equivalence-case: PASS, the planted difference was found"

.PHONY: base-equivalence-case-proof
base-equivalence-case-proof:
	$(call base-proof,$(BASE_EQUIV_CASE_DIR)/proof,mpr_part,$(BASE_EQUIV_DIR)/part/release/mpr_part.v,$(BASE_EQUIV_CASE_DIR)/synth/mpr_part.v,clk,.)
