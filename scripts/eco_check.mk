# kit update: banned cells, raised RC for the flow, raised extraction rules for sign-off
KIT_UPDATE_DIR := $(BUILD)/kit_update
ECO_CHECK_DB ?= $(BUILD)/kit_eco/final/wcp_eco.odb
ECO_CASE_SOURCE ?= $(ECO_CHECK_DB)
ECO_CASES := $(BUILD)/eco_cases

.PHONY: kit_update raise_check eco_check eco_check_cases kit_margin
kit_update: $(KIT_UPDATE_DIR)/banned_cells.txt

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/kit_update.py
	mkdir -p $(BUILD)/logs
	python3 scripts/kit_update.py $(KIT_UPDATE_DIR) --platform $(PLATFORM_DIR) 2>&1 | tee $(BUILD)/logs/kit_update.log

# the same nets extracted with the stock and the raised rules
raise_check: $(KIT_UPDATE_DIR)/banned_cells.txt $(BUILD)/9_final.odb
	RAISE_DB=$(BUILD)/final/wcp_final.odb RAISE_RULES=$(KIT_UPDATE_DIR)/rcx_patterns_raised.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/kit_raise_check.tcl 2>&1 | tee $(BUILD)/logs/raise_check.log
	grep -q "^RAISE CHECK PASS" $(BUILD)/logs/raise_check.log

# no banned instance, and every macro where the closed database has it
eco_check: $(KIT_UPDATE_DIR)/banned_cells.txt
	ECO_DB=$(ECO_CHECK_DB) ECO_START=$(BUILD)/final/wcp_final.odb ECO_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/eco_check.tcl 2>&1 | tee $(BUILD)/logs/eco_check.log
	grep -q "^ECO CHECK PASS" $(BUILD)/logs/eco_check.log

# bad inputs: one banned cell put back, one macro moved; eco_check.tcl must fail on each for that cause alone
eco_check_cases: $(KIT_UPDATE_DIR)/banned_cells.txt
	mkdir -p $(ECO_CASES)
	ECO_SOURCE=$(ECO_CASE_SOURCE) ECO_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt ECO_CASE=$(ECO_CASES)/banned_cell.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/eco_banned_cell.tcl
	ECO_SOURCE=$(ECO_CASE_SOURCE) ECO_CASE=$(ECO_CASES)/macro_moved.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) tests/cases/eco_macro_moved.tcl
	for case in banned_cell macro_moved; do \
	  if ECO_DB=$(ECO_CASES)/$$case.odb ECO_START=$(BUILD)/final/wcp_final.odb ECO_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/eco_check.tcl > $(ECO_CASES)/$$case.log 2>&1; then \
	    echo "eco_check.tcl passed $(ECO_CASES)/$$case.odb"; exit 1; \
	  fi; \
	done
	grep -q "^ECO CHECK FAIL: 1 banned instances of 1 cells, 0 of" $(ECO_CASES)/banned_cell.log
	grep -q "^ECO CHECK FAIL: 0 banned instances of 0 cells, 1 of" $(ECO_CASES)/macro_moved.log
	@echo "eco_check.tcl failed on both bad inputs"

# setup slack of the final database with the stock and the raised wire capacitance
kit_margin: $(KIT_UPDATE_DIR)/banned_cells.txt $(BUILD)/9_final.odb
	MARGIN_DB=$(BUILD)/final/wcp_final.odb MARGIN_RULES=$(KIT_UPDATE_DIR)/rcx_patterns_raised.rules \
	  MARGIN_OUT=$(BUILD)/kit_margin openroad -exit -no_init -threads $(NUM_CORES) scripts/kit_margin.tcl \
	  2>&1 | tee $(BUILD)/logs/kit_margin.log
