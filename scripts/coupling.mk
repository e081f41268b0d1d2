# Crosstalk estimate

# Rule figures
# The bound lies under the smallest receiver margin, and the holding scale covers the largest ratio of the
# holding resistance at that droop to the Liberty slope, both from make noise-margins. The edge is the
# fastest edge of a long net at the fast corner, from make coupling-edges. Crosstalk estimate derives all
# three in its sections Bound, Holding resistance and Aggressor edge.
COUPLING_BOUND = 0.27
COUPLING_HOLDING_SCALE = 0.90
COUPLING_EDGE_PS = 10
COUPLING_NEIGHBOURS = 2
COUPLING_SHORTEST = 20
COUPLING_DIR = $(CHECKS_DIR)/coupling
COUPLING_CHECK = python3 scripts/coupling_check.py --bound $(COUPLING_BOUND) --edge $(COUPLING_EDGE_PS) \
  --holding-scale $(COUPLING_HOLDING_SCALE) --neighbours $(COUPLING_NEIGHBOURS) --shortest $(COUPLING_SHORTEST)

# Repeater distance
# The check also prints the longest wire that each of these drivers keeps under the bound, and the glitch
# at the rule's length from the top's back-end settings.
COUPLING_RULE_LENGTH := $(shell sed -n 's/^export WIRE_RULE_MAX_LENGTH = *//p' flow/mpr_top/backend.mk)
COUPLING_RULE_DRIVERS = INVx1_ASAP7_75t_R/Y INVx1_ASAP7_75t_SL/Y BUFx2_ASAP7_75t_R/Y BUFx4_ASAP7_75t_R/Y \
  BUFx12f_ASAP7_75t_R/Y
COUPLING_RULE = --rule-length $(or $(COUPLING_RULE_LENGTH),missing) --rule-drivers $(COUPLING_RULE_DRIVERS)

# Levels to check
# Point these at another routed level to check it instead.
COUPLING_TOP_SPEF ?= $(FLAT_TOP_DIR)/$(TOP_MODULE).spef
COUPLING_TOP_DEF ?= $(FLAT_TOP_DIR)/$(TOP_MODULE).def
COUPLING_TOP_DB ?= $(FLAT_TOP_DIR)/$(TOP_MODULE).odb
COUPLING_TOP_SDC ?= $(FLAT_TOP_DIR)/$(TOP_MODULE).sdc
COUPLING_PART_LIB ?= $(MPR_PART_FAST_LIB)
COUPLING_TOP_LIBS ?= $(FAST_LIBS) $(STAGING_LIBS) $(COUPLING_PART_LIB)
COUPLING_PART_SPEF ?= $(FLAT_PART_SPEF)
COUPLING_PART_DEF ?= $(FLAT_PART_DIR)/$(PART_MODULE).def
COUPLING_PART_LIBS ?= $(PART_CORNER_LIBS_fast)

.PHONY: noise-margins coupling-edges coupling-top coupling-part coupling-case

# Receiver margins and holding resistance
# The decks read the kit's models and cell netlists where they lie, and stay in the build folder.
NOISE_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/asap7

noise-margins:
	mkdir -p $(COUPLING_DIR)
	python3 scripts/noise_margin.py --pdk $(NOISE_PDK) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --out $(COUPLING_DIR)/noise_margins --bound $(COUPLING_BOUND) > $(COUPLING_DIR)/noise_margins.log 2>&1; \
	  status=$$?; cat $(COUPLING_DIR)/noise_margins.log; exit $$status

# Aggressor edges of the top
coupling-edges:
	mkdir -p $(COUPLING_DIR)
	$(call run-layout-script,scripts/coupling_edges.tcl,$(COUPLING_DIR)/$(TOP_MODULE)_edges.log,\
	  LIB_FILES='$(COUPLING_TOP_LIBS)' DB_FILE=$(COUPLING_TOP_DB) SDC_FILE=$(COUPLING_TOP_SDC) \
	  SPEF_FILE=$(COUPLING_TOP_SPEF) SHORTEST_NET=$(COUPLING_SHORTEST),^edges:)
	@grep "^edges:" $(COUPLING_DIR)/$(TOP_MODULE)_edges.log

coupling-top:
	mkdir -p $(COUPLING_DIR)
	$(COUPLING_CHECK) --level $(TOP_MODULE) --spef $(COUPLING_TOP_SPEF) --def $(COUPLING_TOP_DEF) \
	  --liberty $(COUPLING_TOP_LIBS) $(COUPLING_RULE) > $(COUPLING_DIR)/$(TOP_MODULE).log 2>&1; status=$$?; \
	  cat $(COUPLING_DIR)/$(TOP_MODULE).log; exit $$status

coupling-part:
	mkdir -p $(COUPLING_DIR)
	$(COUPLING_CHECK) --level $(PART_MODULE) --spef $(COUPLING_PART_SPEF) --def $(COUPLING_PART_DEF) \
	  --liberty $(COUPLING_PART_LIBS) $(COUPLING_RULE) > $(COUPLING_DIR)/$(PART_MODULE).log 2>&1; status=$$?; \
	  cat $(COUPLING_DIR)/$(PART_MODULE).log; exit $$status

# Coupling cases
# The first case is a typed-in parallel run in which an x1 inverter holds fill_data_q[3] against a strong
# neighbour, so that net alone is over the bound, and the list of nets over the bound must name it with its
# driver pin. The second reads a SPEF that does not exist and must leave no list, and the third reads a copy
# of the first cut off inside a net.
COUPLING_CASE_DIR = $(BUILD)/tests/coupling
COUPLING_CASE_LOG = $(COUPLING_CASE_DIR)/case.log
COUPLING_CASE_LIST = $(COUPLING_CASE_DIR)/over.tsv
COUPLING_CASE_SPEF = tests/cases/coupling/parallel_run.spef
COUPLING_BOUND_PERCENT = $(shell python3 -c 'print(f"{$(COUPLING_BOUND) * 100:g}")')

coupling-case:
	rm -rf $(COUPLING_CASE_DIR)
	mkdir -p $(COUPLING_CASE_DIR)
	@echo "coupling-case: a parallel run held by an x1 inverter"
	if $(COUPLING_CHECK) --level case --spef $(COUPLING_CASE_SPEF) --liberty $(FAST_LIBS) \
	  --over-file $(COUPLING_CASE_LIST) > $(COUPLING_CASE_LOG) 2>&1; then \
	  cat $(COUPLING_CASE_LOG); echo "coupling-case: FAIL, the check passed"; exit 1; fi
	@cat $(COUPLING_CASE_LOG)
	@grep -q "^coupling: FAIL case, 1 of 3 nets over $(COUPLING_BOUND_PERCENT)%, worst fill_data_q\[3\]$$" \
	  $(COUPLING_CASE_LOG) \
	  || { echo "coupling-case: FAIL, fill_data_q[3] was not named alone"; exit 1; }
	@cat $(COUPLING_CASE_LIST)
	@test "$$(sed 1d $(COUPLING_CASE_LIST) | cut -f1-5)" = "$$(printf 'fill_data_q[3]\tinstance\tu_fill_inv3\tY\tINVx1_ASAP7_75t_R')" \
	  || { echo "coupling-case: FAIL, the list does not hold fill_data_q[3] alone with its driver pin"; exit 1; }
	@echo "coupling-case: a SPEF that is missing"
	if $(COUPLING_CHECK) --level case --spef $(COUPLING_CASE_DIR)/missing.spef --liberty $(FAST_LIBS) \
	  --over-file $(COUPLING_CASE_LIST) > $(COUPLING_CASE_LOG) 2>&1; then \
	  cat $(COUPLING_CASE_LOG); echo "coupling-case: FAIL, the check passed"; exit 1; fi
	@cat $(COUPLING_CASE_LOG)
	@grep -q "^coupling: FAIL case, SPEF .*/missing.spef cannot be read" $(COUPLING_CASE_LOG) \
	  || { echo "coupling-case: FAIL, the missing SPEF was not named"; exit 1; }
	@test ! -e $(COUPLING_CASE_LIST) || { echo "coupling-case: FAIL, the refused SPEF left a list"; exit 1; }
	@echo "coupling-case: a SPEF cut off inside a net"
	head -n 40 $(COUPLING_CASE_SPEF) > $(COUPLING_CASE_DIR)/cut.spef
	if $(COUPLING_CHECK) --level case --spef $(COUPLING_CASE_DIR)/cut.spef --liberty $(FAST_LIBS) \
	  > $(COUPLING_CASE_LOG) 2>&1; then cat $(COUPLING_CASE_LOG); echo "coupling-case: FAIL, the check passed"; exit 1; fi
	@cat $(COUPLING_CASE_LOG)
	@grep -q "^coupling: FAIL case, SPEF .*/cut.spef ends inside net" $(COUPLING_CASE_LOG) \
	  || { echo "coupling-case: FAIL, the cut SPEF was not named"; exit 1; }
	@echo "coupling-case: PASS, the check refused all three cases"
