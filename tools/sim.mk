# Testbench runs in the four-state simulator

.PHONY: sim-part sim-top

sim-part:
	python3 tools/run_benches.py designs/$(PART_LEVEL).json part $(BUILD)/sim/$(PART_LEVEL)

sim-top:
	python3 tools/run_benches.py designs/$(TOP_LEVEL).json top $(BUILD)/sim/$(TOP_LEVEL)

# Shift testbenches
# On the RTL the scan ports are tied, so these runs check only what the RTL shows. The routed netlists are
# shifted by the power runs of the shift configurations.
.PHONY: sim-shift

sim-shift:
	python3 tools/run_benches.py designs/$(PART_LEVEL)_shift.json part-shift $(BUILD)/sim/$(PART_LEVEL)_shift
	python3 tools/run_benches.py designs/$(TOP_LEVEL)_shift.json top-shift $(BUILD)/sim/$(TOP_LEVEL)_shift

# Port traces in both simulators
# Each run goes through the four-state simulator and through Verilator, which the sign-off command uses,
# with +trace, and the two port traces and beat counts must agree. sim-compare-case alters copies of one
# log and passes only when the comparison refuses every copy.
# Point SIM_COMPARE_DESIGN at another design list, and SIM_COMPARE_RUNS at some of its runs, to compare those.
SIM_COMPARE_DIR = $(BUILD)/simcompare/$(TOP_LEVEL)
SIM_COMPARE_JOBS ?= 3
SIM_COMPARE_DESIGN ?= designs/$(TOP_LEVEL).json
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
