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
