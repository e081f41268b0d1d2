# Clock leaves on the protected rails

# Post-tree databases of both levels
# Point these at other databases to check those. The libraries tell the SRAMs by their memory group.
CLOCK_LEAVES_PART_DB ?= $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb
CLOCK_LEAVES_TOP_DB ?= $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb
CLOCK_LEAVES_PART_LIBS ?= $(PART_CORNER_LIBS_slow)
CLOCK_LEAVES_TOP_LIBS ?= $(TOP_CORNER_LIBS_slow)
CLOCK_LEAVES_DIR = $(BUILD)/checks/clock_leaves
CLOCK_LEAVES_CASE_DIR = $(BUILD)/tests/clock_leaves

.PHONY: check-clock-leaves check-clock-leaves-part check-clock-leaves-top check-clock-leaves-case

# clock-leaf-check: database, libraries, log
# The check runs to its verdict even where the database is missing, and only a PASS line passes it.
define clock-leaf-check
	@mkdir -p $(dir $(3))
	@DB_FILE=$(abspath $(1)) LIB_FILES='$(2)' $(LAYOUT_RUN) flow/common/clock_leaf_check.tcl > $(3) 2>&1; status=$$?; \
	  grep -h "^clock-leaves:" $(3) || tail -20 $(3); \
	  if [ $$status -ne 0 ] || ! grep -q "^clock-leaves: PASS" $(3); then exit 1; fi
endef

check-clock-leaves-part:
	$(call clock-leaf-check,$(CLOCK_LEAVES_PART_DB),$(CLOCK_LEAVES_PART_LIBS),$(CLOCK_LEAVES_DIR)/part.log)

check-clock-leaves-top:
	$(call clock-leaf-check,$(CLOCK_LEAVES_TOP_DB),$(CLOCK_LEAVES_TOP_LIBS),$(CLOCK_LEAVES_DIR)/top.log)

check-clock-leaves: check-clock-leaves-part check-clock-leaves-top

# Clock leaf cases
# The first case puts the tree's leaf nearest bank_clock_buffer_0 on the row above it, in a copy of the
# partition's post-tree database, and the check must name that leaf with the buffer. The second puts the
# leaf nearest the row end beside the top's first SRAM at that row end, in a copy of the top's post-tree
# database, and the check must name it with the SRAM. The third gives the check a database that does not
# exist.
check-clock-leaves-case: $(PART_CTS_DIR)/done $(TOP_CTS_DIR)/done
	rm -rf $(CLOCK_LEAVES_CASE_DIR)
	mkdir -p $(CLOCK_LEAVES_CASE_DIR)/row_end
	@echo "check-clock-leaves-case: a clock leaf on the row above bank_clock_buffer_0"
	$(call run-layout-script,tests/cases/clock_leaves/leaf_on_bank_rail.tcl,$(CLOCK_LEAVES_CASE_DIR)/edit.log,\
	  DB_FILE=$(abspath $(PART_CTS_DIR)/$(PART_RESULTS)/4_cts.odb) CASE_DB_FILE=$(abspath $(CLOCK_LEAVES_CASE_DIR))/4_cts.odb)
	@grep "^case:" $(CLOCK_LEAVES_CASE_DIR)/edit.log
	@leaf=$$(sed -n 's/^case: \([^ ]*\) moved onto .*/\1/p' $(CLOCK_LEAVES_CASE_DIR)/edit.log); \
	  test -n "$$leaf" || { echo "check-clock-leaves-case: FAIL, the edit named no leaf"; exit 1; }; \
	  if $(MAKE) --no-print-directory check-clock-leaves-part CLOCK_LEAVES_PART_DB=$(CLOCK_LEAVES_CASE_DIR)/4_cts.odb \
	    CLOCK_LEAVES_DIR=$(CLOCK_LEAVES_CASE_DIR); then \
	    echo "check-clock-leaves-case: FAIL, the check passed the leaf on the bank rail"; exit 1; fi; \
	  grep -q "^clock-leaves: FAIL mpr_part $$leaf at .* shares a rail with bank_clock_buffer_0 " $(CLOCK_LEAVES_CASE_DIR)/part.log \
	    || { echo "check-clock-leaves-case: FAIL, $$leaf was not named with bank_clock_buffer_0"; exit 1; }
	@echo "check-clock-leaves-case: a clock leaf on a row end beside a staging SRAM"
	$(call run-layout-script,tests/cases/clock_leaves/leaf_on_row_end.tcl,$(CLOCK_LEAVES_CASE_DIR)/row_end/edit.log,\
	  LIB_FILES='$(CLOCK_LEAVES_TOP_LIBS)' DB_FILE=$(abspath $(TOP_CTS_DIR)/$(TOP_RESULTS)/4_cts.odb) \
	  CASE_DB_FILE=$(abspath $(CLOCK_LEAVES_CASE_DIR))/row_end/4_cts.odb)
	@grep "^case:" $(CLOCK_LEAVES_CASE_DIR)/row_end/edit.log
	@leaf=$$(sed -n 's/^case: \([^ ]*\) moved onto .*/\1/p' $(CLOCK_LEAVES_CASE_DIR)/row_end/edit.log); \
	  sram=$$(sed -n 's/^case: .* beside \([^ ]*\) at .*/\1/p' $(CLOCK_LEAVES_CASE_DIR)/row_end/edit.log); \
	  test -n "$$leaf" -a -n "$$sram" || { echo "check-clock-leaves-case: FAIL, the edit named no leaf or SRAM"; exit 1; }; \
	  if $(MAKE) --no-print-directory check-clock-leaves-top CLOCK_LEAVES_TOP_DB=$(CLOCK_LEAVES_CASE_DIR)/row_end/4_cts.odb \
	    CLOCK_LEAVES_DIR=$(CLOCK_LEAVES_CASE_DIR)/row_end; then \
	    echo "check-clock-leaves-case: FAIL, the check passed the leaf on the row end"; exit 1; fi; \
	  grep -F "clock-leaves: FAIL mpr_top $$leaf at " $(CLOCK_LEAVES_CASE_DIR)/row_end/top.log \
	    | grep -qF "stands on the row end beside $$sram," \
	    || { echo "check-clock-leaves-case: FAIL, $$leaf was not named with $$sram"; exit 1; }
	@echo "check-clock-leaves-case: a database that is missing"
	@if $(MAKE) --no-print-directory check-clock-leaves-part CLOCK_LEAVES_PART_DB=$(CLOCK_LEAVES_CASE_DIR)/missing.odb \
	  CLOCK_LEAVES_DIR=$(CLOCK_LEAVES_CASE_DIR)/missing; then \
	  echo "check-clock-leaves-case: FAIL, the check passed a missing database"; exit 1; fi
	@grep -q "^clock-leaves: FAIL .*/missing.odb is missing" $(CLOCK_LEAVES_CASE_DIR)/missing/part.log \
	  || { echo "check-clock-leaves-case: FAIL, the missing database was not named"; exit 1; }
	@echo "check-clock-leaves-case: PASS, the check refused all three cases"
