# Scan and reset simulations of the routed netlists

NETLIST_SIM_DIR = $(CHECKS_DIR)/netlist_sim
NETLIST_CASES = tests/cases/netlist_sim

# netlist-sim: check, level, folder, case
define netlist-sim
	python3 tools/netlist_sim.py $(1) $(2) --part $(FINAL_PART_NETLIST) $(if $(filter top,$(2)),--top $(FINAL_TOP_NETLIST)) \
	  --out $(NETLIST_SIM_DIR)/$(3) --platform $(PLATFORM_DIR) --threads $(TOOL_THREADS) --simulator $(SIM) \
	  $(if $(4),--case $(NETLIST_CASES)/$(4))
endef

.PHONY: scan-sim-part scan-sim-top reset-sim-part reset-sim-top
.PHONY: scan-sim-part-case scan-sim-top-case reset-sim-part-case reset-sim-top-case

scan-sim-part:
	$(call netlist-sim,scan,part,scan_part)

scan-sim-top:
	$(call netlist-sim,scan,top,scan_top)

reset-sim-part:
	$(call netlist-sim,reset,part,reset_part)

reset-sim-top:
	$(call netlist-sim,reset,top,reset_top)

# Bad-input cases
# Each must be refused with its fault named. The partition's scan check meets a chain flop without scan
# enable, and an input flop whose scan enable follows its own pin. The top's meets a chain flop without
# scan enable, scan_en falling while the scan clocks run, and partition pins that never move in shift.
scan-sim-part-case:
	$(call netlist-sim,scan,part,scan_part_case,part_scan_enable_low.case)
	$(call netlist-sim,scan,part,scan_part_pin_case,part_scan_enable_pin.case)

scan-sim-top-case:
	$(call netlist-sim,scan,top,scan_top_case,top_scan_enable_low.case)
	$(call netlist-sim,scan,top,scan_top_running_case,top_running_change.case)
	$(call netlist-sim,scan,top,scan_top_still_case,top_pin_still.case)

reset-sim-part-case:
	$(call netlist-sim,reset,part,reset_part_case,part_res_valid_unreset.case)

reset-sim-top-case:
	$(call netlist-sim,reset,top,reset_top_case,top_tready_unreset.case)
