# Testbench runs in the four-state simulator

.PHONY: sim-part sim-top

sim-part:
	python3 tools/run_benches.py designs/mpr_part.json part $(BUILD)/sim/part

sim-top:
	python3 tools/run_benches.py design.json top $(BUILD)/sim/top

# Shift testbenches
# On the RTL the scan ports are tied, so these runs check only what the RTL shows. The routed netlists are
# shifted by the power runs of the shift configurations.
.PHONY: sim-shift

sim-shift:
	python3 tools/run_benches.py designs/mpr_part_shift.json part-shift $(BUILD)/sim/part-shift
	python3 tools/run_benches.py designs/mpr_top_shift.json top-shift $(BUILD)/sim/top-shift

# Port traces in both simulators
# Each run goes through the four-state simulator and through Verilator, which the sign-off command uses,
# with +trace, and the two port traces and beat counts must agree. sim-compare-case alters copies of one
# log and passes only when the comparison refuses every copy.
# Point SIM_COMPARE_DESIGN at another design list, and SIM_COMPARE_RUNS at some of its runs, to compare those.
SIM_COMPARE_DIR = $(BUILD)/simcompare
SIM_COMPARE_JOBS ?= 3
SIM_COMPARE_DESIGN ?= design.json
SIM_COMPARE_RUNS ?= +test=misses+raster
SIM_COMPARE = python3 tools/sim_compare.py --simulator $(SIM) --out $(SIM_COMPARE_DIR) --jobs $(SIM_COMPARE_JOBS) \
  --design $(SIM_COMPARE_DESIGN)

.PHONY: sim-compare sim-compare-all sim-compare-case

sim-compare:
	$(SIM_COMPARE) $(SIM_COMPARE_RUNS)

sim-compare-all:
	$(SIM_COMPARE) --all

sim-compare-case:
	$(SIM_COMPARE) --case +test=misses+raster

# Staging-keep testbench of release 1.2
# sim-keep runs the twelve runs of release 1.2's design list on the patched copy that meco-src builds, then
# release 1.1's own testbench on a copy with only the RTL and model patches applied. sim-keep-case runs
# release 1.2's runs on release 1.1's RTL, which rejects STAGING_CTRL, and passes only when every keep run
# fails there and every other run passes.
KEEP_SRC = $(BUILD)/eco-sim/src
KEEP_OLD_SRC = $(BUILD)/eco-sim/release-1.1
KEEP_CASE_LOG = $(BUILD)/sim/keep-case.log

.PHONY: sim-keep sim-keep-case

sim-keep: meco-src
	rm -rf $(BUILD)/sim/keep
	python3 tools/run_benches.py designs/mpr_top_meco.json keep $(BUILD)/sim/keep
	scripts/patched_copy.sh $(KEEP_SRC) eco/rtl.patch eco/model.patch
	cd $(KEEP_SRC) && python3 tools/run_benches.py design.json top $(abspath $(BUILD))/sim/top-patched

sim-keep-case:
	scripts/patched_copy.sh $(KEEP_OLD_SRC) eco/model.patch eco/tb.patch
	sed 's|build/mpr_top_meco/src/||' designs/mpr_top_meco.json > $(KEEP_OLD_SRC)/designs/keep_case.json
	mkdir -p $(BUILD)/sim
	cd $(KEEP_OLD_SRC) && python3 tools/run_benches.py designs/keep_case.json keep-case \
	  $(abspath $(BUILD))/sim/keep-case > $(abspath $(KEEP_CASE_LOG)) || true
	cat $(KEEP_CASE_LOG)
	grep -q "FAIL sim-keep-case/test=keep_" $(KEEP_CASE_LOG)
	! grep -q "PASS sim-keep-case/test=keep_" $(KEEP_CASE_LOG)
	! grep "FAIL sim-keep-case/" $(KEEP_CASE_LOG) | grep -v "/test=keep_"
	grep -q "^sim-keep-case: [1-9][0-9]* passed" $(KEEP_CASE_LOG)
	@echo "sim-keep-case: every keep run fails on release 1.1's RTL, and every other run passes"
