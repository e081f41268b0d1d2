# Power and IR drop in both modes

# Sign-off folders that the sum reads
# The functional figures come from the whole runs of both levels, and the shift and all-hit figures from the
# variant configurations' own folders. Point these at other folders to sum other runs.
IR_PART_FUNC ?= $(BUILD)/signoff/$(PART_LEVEL)
IR_PART_SHIFT ?= $(BUILD)/signoff/$(PART_LEVEL)_shift
IR_TOP_FUNC ?= $(BUILD)/signoff/$(TOP_LEVEL)
IR_TOP_HIT ?= $(BUILD)/signoff/$(TOP_LEVEL)_hit
IR_TOP_SHIFT ?= $(BUILD)/signoff/$(TOP_LEVEL)_shift
IR_JOBS ?= 4
IR_TOP_DEF ?= $(BUILD)/$(TOP_LEVEL)/final/$(TOP_MODULE).def
IR_CASE = tests/cases/ir_sum

.PHONY: power-part-shift power-top-hit power-top-shift bumps-top ir-sum ir-sum-case ir-located ir-located-case ir-maps \
  ir-sum-tree ir-sum-tree-case ir-located-tree ir-located-tree-case

# Variant runs
power-part-shift: synth-part
	$(SIGNOFF) run signoff/$(PART_LEVEL)_shift.toml --only power,ir -j $(IR_JOBS) --out $(IR_PART_SHIFT)

power-top-hit:
	$(SIGNOFF) run signoff/$(TOP_LEVEL)_hit.toml --only power -j $(IR_JOBS) --out $(IR_TOP_HIT)

# Partition shift power
# The top's shift configuration includes this file, written from the partition's shift run each time,
# because the sign-off command takes a block's power only from a run that read the block's GDS.
PART_SHIFT_POWER = $(BUILD)/signoff/$(PART_LEVEL)_shift.power.toml
PART_SHIFT_POWER_WRITE = python3 scripts/partition_power.py --run $(IR_PART_SHIFT) --out $(PART_SHIFT_POWER)

power-top-shift:
	$(PART_SHIFT_POWER_WRITE)
	$(SIGNOFF) run signoff/$(TOP_LEVEL)_shift.toml --only power,ir -j $(IR_JOBS) --out $(IR_TOP_SHIFT)

# Bump feed points
# Write them again whenever the top's die or M9 straps change, since every top configuration includes them.
bumps-top:
	python3 scripts/bump_sources.py --def $(IR_TOP_DEF) --out signoff/$(TOP_MODULE).bumps.toml

# Drop of both levels at peak
# The sum is kept in the build folder, where the chain description reads its shift lines.
IR_SUM_LOG = $(CHECKS_DIR)/ir_sum.log

ir-sum:
	python3 scripts/bump_sources.py --def $(IR_TOP_DEF) --out signoff/$(TOP_MODULE).bumps.toml --check
	@mkdir -p $(dir $(IR_SUM_LOG))
	python3 scripts/ir_sum.py --part-func $(IR_PART_FUNC) --part-shift $(IR_PART_SHIFT) --top-func $(IR_TOP_FUNC) \
	  --top-hit $(IR_TOP_HIT) --top-shift $(IR_TOP_SHIFT) > $(IR_SUM_LOG); status=$$?; cat $(IR_SUM_LOG); exit $$status

# Bad inputs for the sum
# The cases sum to 3.4% on VDD in the functional mode, lack the top's shift run, count the top's power past
# the end of the fill window, give a die whose bumps differ from the committed feed points, and take the
# partition's shift power from its functional run. Each must fail.
ir-sum-case:
	@mkdir -p $(BUILD)
	@echo "ir-sum-case: VDD over the limit"
	@python3 scripts/ir_sum.py --part-func $(IR_CASE)/part_func --part-shift $(IR_CASE)/part_shift \
	  --top-func $(IR_CASE)/top_func --top-hit $(IR_CASE)/top_hit --top-shift $(IR_CASE)/top_shift \
	  --config-dir $(IR_CASE) > $(BUILD)/ir_sum_case.log; status=$$?; cat $(BUILD)/ir_sum_case.log; \
	  test $$status -ne 0 && grep -q "^ir-sum: func VDD .*: FAIL$$" $(BUILD)/ir_sum_case.log
	@echo "ir-sum-case: top shift run missing"
	@python3 scripts/ir_sum.py --part-func $(IR_CASE)/part_func --part-shift $(IR_CASE)/part_shift \
	  --top-func $(IR_CASE)/top_func --top-hit $(IR_CASE)/top_hit --top-shift $(IR_CASE)/absent \
	  --config-dir $(IR_CASE) > $(BUILD)/ir_sum_case.log; status=$$?; cat $(BUILD)/ir_sum_case.log; \
	  test $$status -ne 0 && grep -q "^ir-sum: FAIL, .*absent/report.json does not exist" $(BUILD)/ir_sum_case.log
	@echo "ir-sum-case: top power counted past the end of the fill window"
	@python3 scripts/ir_sum.py --part-func $(IR_CASE)/part_func --part-shift $(IR_CASE)/part_shift \
	  --top-func $(IR_CASE)/top_func_stale --top-hit $(IR_CASE)/top_hit --top-shift $(IR_CASE)/top_shift \
	  --config-dir $(IR_CASE) > $(BUILD)/ir_sum_case.log; status=$$?; cat $(BUILD)/ir_sum_case.log; \
	  test $$status -ne 0 && grep -q "^ir-sum: FAIL, .*counted from 2462 to 6944 ns, but the fill window" $(BUILD)/ir_sum_case.log
	@echo "ir-sum-case: feed points of another die"
	@python3 scripts/bump_sources.py --def $(IR_CASE)/small_die.def --out signoff/mpr_top.bumps.toml --check \
	  > $(BUILD)/ir_sum_case.log; status=$$?; cat $(BUILD)/ir_sum_case.log; \
	  test $$status -ne 0 && grep -q "does not match .*: FAIL$$" $(BUILD)/ir_sum_case.log
	@echo "ir-sum-case: partition shift power taken from a functional run"
	@python3 scripts/partition_power.py --run $(IR_CASE)/part_func --out $(BUILD)/ir_sum_case.toml \
	  > $(BUILD)/ir_sum_case.log; status=$$?; cat $(BUILD)/ir_sum_case.log; \
	  test $$status -ne 0 && grep -q "^partition-power: FAIL, .*power of mode func, shift expected" $(BUILD)/ir_sum_case.log
	@echo "ir-sum-case: PASS, every bad input was refused"

# Partition current at its pins
# The top's sign-off run draws each partition's current from the middle of its M6 straps. This check
# draws it where the partition's own run does, at every via up to those straps, on the same network
# and in both modes, and sums the levels again with the top's drop scaled by what that changes.
IR_LOCATED_DIR ?= $(CHECKS_DIR)/ir_located
IR_PART_LEF ?= $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).lef
IR_SUPPLY = 0.7
IR_RUNS = --part-func $(IR_PART_FUNC) --part-shift $(IR_PART_SHIFT) --top-func $(IR_TOP_FUNC) \
  --top-hit $(IR_TOP_HIT) --top-shift $(IR_TOP_SHIFT)

ir-located: python-env
	rm -rf $(IR_LOCATED_DIR)
	mkdir -p $(IR_LOCATED_DIR)
	python3 scripts/ir_located.py prepare $(IR_RUNS) --def $(IR_TOP_DEF) --supply $(IR_SUPPLY) --out $(IR_LOCATED_DIR)
	$(call run-layout-script,scripts/ir_located.tcl,$(IR_LOCATED_DIR)/network.log,\
	  LEF_FILES='$(PLATFORM_LEFS) $(STAGING_LEFS) $(IR_PART_LEF)' \
	  LIB_FILES='$(TYPICAL_LIBS)' DEF_FILE=$(IR_TOP_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_RC_TCL=flow/mpr_top/layer_rc.tcl OUTPUT_DIR=$(abspath $(IR_LOCATED_DIR)) SUPPLY=$(IR_SUPPLY) \
	  PARTITION=$(PART_MODULE) MODES='func shift',^ir-located:\|Error)
	@grep -h "^ir-located:" $(IR_LOCATED_DIR)/network.log
	python3 scripts/ir_located.py solve $(IR_RUNS) --supply $(IR_SUPPLY) --out $(IR_LOCATED_DIR)

# Bad input for the located current
# The partition run of the case has no IR run beside its power, so there is no map to place.
ir-located-case: python-env
	@mkdir -p $(BUILD)
	@echo "ir-located-case: partition power map missing"
	@python3 scripts/ir_located.py prepare --part-func tests/cases/ir_located/part_func --part-shift $(IR_PART_SHIFT) \
	  --top-func $(IR_TOP_FUNC) --top-hit $(IR_TOP_HIT) --top-shift $(IR_TOP_SHIFT) --def $(IR_TOP_DEF) \
	  --out $(BUILD) > $(BUILD)/ir_located_case.log; status=$$?; cat $(BUILD)/ir_located_case.log; \
	  test $$status -ne 0 && grep -q "^ir-located: FAIL, no power map of the partition: .*part_func/ir/VDD.current.csv" \
	  $(BUILD)/ir_located_case.log
	@echo "ir-located-case: PASS, the missing map was refused"

# Drop after the clock tree
# The sign-off command extracts only routed nets, so it cannot judge the tree's database. The layout tool
# solves both levels' grids on the tree's database and on the routed one, each loaded by instance name
# from the routed sign-off runs and fed as they were fed. The post-tree figure is the sign-off's routed
# drop plus the difference of the two solves. Every output goes under IR_TREE_DIR, so the runs of another
# build folder can be read without writing there.
IR_TREE_DIR ?= $(CHECKS_DIR)/ir_tree
# Each tree stage goes with the final stage that was built from it, and the sign-off runs must have read
# that final DEF. Point both at older stage folders to sum a build that other scripts made.
IR_PART_TREE_DEF ?= $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.def
IR_PART_TREE_FINAL ?= $(PART_FINAL_DIR)/$(PART_RESULTS)/6_final.def
IR_TOP_TREE_DEF ?= $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.def
IR_TOP_TREE_FINAL ?= $(TOP_FINAL_DIR)/$(TOP_RESULTS)/6_final.def
IR_PART_DEF ?= $(BUILD)/$(PART_LEVEL)/final/$(PART_MODULE).def
IR_TREE_LOG = $(IR_TREE_DIR)/ir_sum_tree.log

# ir-tree-solve: folder, level, stage, DEF, LEF files, functional run, shift run, final DEF of a tree stage
define ir-tree-solve
	@echo "ir-sum-tree: $(2) $(3) solve of $(4)"
	python3 scripts/ir_tree.py prepare --level $(2) --stage $(3) --def $(4) $(if $(8),--final $(8)) --func $(6) \
	  --shift $(7) --build $(BUILD) --out $(1)
	$(call run-layout-script,scripts/ir_trace.tcl,$(1)/network.log,\
	  LEF_FILES='$(PLATFORM_LEFS) $(5)' LIB_FILES='$(TYPICAL_LIBS)' DEF_FILE=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_RC_TCL=flow/mpr_top/layer_rc.tcl OUTPUT_DIR=$(abspath $(1)) SUPPLY=$(IR_SUPPLY),^ir-trace:\|Error)
	@grep -h "^ir-trace:" $(1)/network.log
endef

ir-sum-tree:
	rm -rf $(IR_TREE_DIR)/part_* $(IR_TREE_DIR)/top_* $(IR_TREE_LOG)
	mkdir -p $(IR_TREE_DIR)
	$(call ir-tree-solve,$(IR_TREE_DIR)/part_tree,part,tree,$(IR_PART_TREE_DEF),$(PART_SRAM_LEF),$(IR_PART_FUNC),$(IR_PART_SHIFT),\
	  $(IR_PART_TREE_FINAL))
	$(call ir-tree-solve,$(IR_TREE_DIR)/part_routed,part,routed,$(IR_PART_DEF),$(PART_SRAM_LEF),$(IR_PART_FUNC),$(IR_PART_SHIFT))
	$(call ir-tree-solve,$(IR_TREE_DIR)/top_tree,top,tree,$(IR_TOP_TREE_DEF),\
	  $(STAGING_LEFS) $(IR_PART_LEF),$(IR_TOP_FUNC),$(IR_TOP_SHIFT),$(IR_TOP_TREE_FINAL))
	$(call ir-tree-solve,$(IR_TREE_DIR)/top_routed,top,routed,$(IR_TOP_DEF),\
	  $(STAGING_LEFS) $(IR_PART_LEF),$(IR_TOP_FUNC),$(IR_TOP_SHIFT))
	python3 scripts/ir_tree.py report $(IR_RUNS) --solves $(IR_TREE_DIR) --supply $(IR_SUPPLY) --build $(BUILD) \
	  > $(IR_TREE_LOG); status=$$?; cat $(IR_TREE_LOG); exit $$status

# Bad inputs for the drop after the tree
# The case layouts and runs are small, and the first call with good inputs must pass. The others lack the
# shift power table, take the functional power from a shift run, calibrate on a routed layout that the
# run did not read, and give a post-tree layout whose final stage the run did not read. Each must fail.
IR_TREE_CASE = tests/cases/ir_tree
IR_TREE_CASE_LOG = $(IR_TREE_DIR)/case.log

# ir-tree-case-run: title, prepare arguments, message that must be named
define ir-tree-case-run
	@echo "ir-sum-tree-case: $(1)"
	@cd $(IR_TREE_CASE) && python3 $(CURDIR)/scripts/ir_tree.py prepare --level part $(2) \
	  --out $(abspath $(IR_TREE_DIR))/case > $(abspath $(IR_TREE_CASE_LOG)); \
	  status=$$?; cat $(abspath $(IR_TREE_CASE_LOG)); test $$status -ne 0 && grep -q "^ir-sum-tree: FAIL, .*$(strip $(3))" \
	  $(abspath $(IR_TREE_CASE_LOG)) || { echo "ir-sum-tree-case: FAIL, $(1) was not refused"; exit 1; }
endef

ir-sum-tree-case:
	rm -rf $(IR_TREE_DIR)/case
	mkdir -p $(IR_TREE_DIR)/case
	@echo "ir-sum-tree-case: good inputs"
	@cd $(IR_TREE_CASE) && for stage in "routed --def part.def" "tree --def part_tree.def --final part.def"; do \
	  python3 $(CURDIR)/scripts/ir_tree.py prepare --level part --stage $$stage --func part_func --shift part_shift \
	  --out $(abspath $(IR_TREE_DIR))/case > $(abspath $(IR_TREE_CASE_LOG)) || { cat $(abspath $(IR_TREE_CASE_LOG)); \
	  echo "ir-sum-tree-case: FAIL, the good inputs were refused"; exit 1; }; cat $(abspath $(IR_TREE_CASE_LOG)); done
	$(call ir-tree-case-run,shift power table missing,\
	  --stage tree --def part_tree.def --final part.def --func part_func --shift part_shift_untabled,\
	  part_shift_untabled/power/instances.tsv does not exist)
	$(call ir-tree-case-run,functional power taken from a shift run,\
	  --stage tree --def part_tree.def --final part.def --func part_shift --shift part_shift,\
	  power of mode shift$(comma) func expected)
	$(call ir-tree-case-run,routed layout that the run did not read,\
	  --stage routed --def part_tree.def --func part_func --shift part_shift,\
	  was run on another layout than part_tree.def)
	$(call ir-tree-case-run,post-tree layout of a final stage that the run did not read,\
	  --stage tree --def part_tree.def --final part_tree.def --func part_func --shift part_shift,\
	  was run on another layout than part_tree.def)
	@echo "ir-sum-tree-case: PASS, every bad input was refused"

# Located partition current after the tree
# The top's post-tree grid is solved again with each partition's current at the vias of its routed run's
# map, loaded as the post-tree sum loaded it. The ratio of the worst located drop to the worst drop with
# the current in the middle of the straps scales the top's post-tree figure from make ir-sum-tree.
IR_LOCATED_TREE_DIR = $(IR_TREE_DIR)/located

ir-located-tree: python-env
	@test -f $(IR_TREE_DIR)/figures.json || { echo "ir-located-tree: FAIL, no $(IR_TREE_DIR)/figures.json, run make ir-sum-tree first"; exit 1; }
	rm -rf $(IR_LOCATED_TREE_DIR)
	mkdir -p $(IR_LOCATED_TREE_DIR)
	python3 scripts/ir_located.py prepare $(IR_RUNS) --stage tree --loads $(IR_TREE_DIR)/top_tree --def $(IR_TOP_TREE_DEF) \
	  --supply $(IR_SUPPLY) --build $(BUILD) --out $(IR_LOCATED_TREE_DIR)
	$(call run-layout-script,scripts/ir_located.tcl,$(IR_LOCATED_TREE_DIR)/network.log,\
	  LEF_FILES='$(PLATFORM_LEFS) $(STAGING_LEFS) $(IR_PART_LEF)' \
	  LIB_FILES='$(TYPICAL_LIBS)' DEF_FILE=$(IR_TOP_TREE_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LAYER_RC_TCL=flow/mpr_top/layer_rc.tcl OUTPUT_DIR=$(abspath $(IR_LOCATED_TREE_DIR)) SUPPLY=$(IR_SUPPLY) \
	  PARTITION=$(PART_MODULE) MODES='func shift',^ir-located:\|Error)
	@grep -h "^ir-located:" $(IR_LOCATED_TREE_DIR)/network.log
	python3 scripts/ir_located.py solve $(IR_RUNS) --stage tree --tree-figures $(IR_TREE_DIR)/figures.json \
	  --supply $(IR_SUPPLY) --build $(BUILD) --out $(IR_LOCATED_TREE_DIR) > $(IR_LOCATED_TREE_DIR)/solve.log; \
	  status=$$?; cat $(IR_LOCATED_TREE_DIR)/solve.log; exit $$status

# Bad input for the located current after the tree
# The case hands the top's post-tree solve the partition's loads, which it must refuse.
ir-located-tree-case: python-env
	@test -f $(IR_TREE_DIR)/part_tree/summary.json || { echo "ir-located-tree-case: FAIL, run make ir-sum-tree first"; exit 1; }
	mkdir -p $(IR_TREE_DIR)/case
	@echo "ir-located-tree-case: the partition's post-tree loads given as the top's"
	@python3 scripts/ir_located.py prepare $(IR_RUNS) --stage tree --loads $(IR_TREE_DIR)/part_tree --def $(IR_TOP_TREE_DEF) \
	  --build $(BUILD) --out $(IR_TREE_DIR)/case > $(IR_TREE_CASE_LOG); status=$$?; cat $(IR_TREE_CASE_LOG); \
	  test $$status -ne 0 && grep -q "^ir-located-tree: FAIL, .*part_tree holds the part tree solve" $(IR_TREE_CASE_LOG) \
	  || { echo "ir-located-tree-case: FAIL, the partition's loads were not refused"; exit 1; }
	@echo "ir-located-tree-case: PASS, the partition's loads were refused"

# Drop maps for the documents
ir-maps: python-env
	python3 scripts/ir_map.py --run $(IR_PART_FUNC) --title "mpr_part, functional, all-hit window" --out doc/images/ir_part_func.png
	python3 scripts/ir_map.py --run $(IR_PART_SHIFT) --title "mpr_part, shift" --out doc/images/ir_part_shift.png
	python3 scripts/ir_map.py --run $(IR_TOP_FUNC) --title "mpr_top, functional, fill window" --out doc/images/ir_top_func.png
	python3 scripts/ir_map.py --run $(IR_TOP_SHIFT) --title "mpr_top, shift" --out doc/images/ir_top_shift.png
