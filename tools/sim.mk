# Testbench runs in the four-state simulator

.PHONY: sim-part sim-top

sim-part:
	python3 tools/run_benches.py designs/mpr_part.json part $(BUILD)/sim/part

sim-top:
	python3 tools/run_benches.py design.json top $(BUILD)/sim/top
