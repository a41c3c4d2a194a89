# ECO on the routed database: edits, repairs and banned cells from the environment, new and
# changed nets routed again, then the final stage's fill, checks, extraction and views
ECO ?= $(BUILD)/eco
ECO_INPUT ?= $(BUILD)/fix_hold/8_route.odb
ECO_SPEF ?= $(BUILD)/final/wcp_final.spef
ECO_REPAIR ?= design hold
ECO_HOLD_MARGIN ?=
ECO_EDITS ?=
ECO_BANNED ?=
# layer RC for the estimates and extraction rules for the final stage, both of a kit update
ECO_LAYER_RC ?=
ECO_EXT_RULES ?=
# the router's report of the input, whose nets are routed again
ECO_MARKERS ?=
# the stage whose SPEF the ECO reads; empty for a routed database kept from an earlier run
ECO_AFTER ?= $(BUILD)/9_final.odb

ECO_ENV := BUILD=$(ECO) ECO_INPUT=$(ECO_INPUT) ECO_SPEF=$(ECO_SPEF) ECO_REPAIR="$(ECO_REPAIR)" \
           ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_EDITS="$(ECO_EDITS)" ECO_BANNED=$(ECO_BANNED) \
           ECO_LAYER_RC=$(ECO_LAYER_RC) ECO_MARKERS=$(ECO_MARKERS)

.PHONY: eco kit_eco
eco: $(ECO)/final/wcp_eco.gds

# The input's SPEF comes from its own final stage, so the ECO waits for that stage.
$(ECO)/eco.stamp: $(ECO_AFTER) FORCE
	@flow/stamp.sh $@ $(ECO_INPUT) $(ECO_SPEF) flow/eco.tcl flow/grid_v1.tcl flow/eco_route.tcl flow/summary.tcl flow/settings.tcl flow/load.tcl \
	  constraints/func.sdc $(ECO_EDITS) $(ECO_BANNED) $(ECO_LAYER_RC) $(ECO_MARKERS) "ECO_REPAIR=$(ECO_REPAIR)" \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) "DONT_USE=$(DONT_USE)"

$(ECO)/eco_placed.odb: $(ECO)/eco.stamp
	@mkdir -p $(ECO)/logs
	$(ECO_ENV) /usr/bin/time -f 'eco: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) flow/eco.tcl \
	  2>&1 | tee $(ECO)/logs/eco.log

# A route that stops at a pin without access point has written the database back with that net
# unrouted, and runs again in a new session. Each session has found one or two new such pins, all
# on scan inputs of flip-flops that the ECO did not touch.
ECO_ROUTE_ATTEMPTS ?= 8
$(ECO)/8_route.odb: $(ECO)/eco_placed.odb
	rm -f $@
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  BUILD=$(ECO) /usr/bin/time -f 'eco route: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) \
	    flow/eco_route.tcl 2>&1 | tee $(ECO)/logs/eco_route_$$attempt.log && break; \
	  grep -q "DRT-1231" $(ECO)/logs/eco_route_$$attempt.log || exit 1; \
	done
	test -f $@

# the final stage unchanged, run in the ECO's folder
$(ECO)/final.stamp: $(ECO)/8_route.odb $(BUILD)/cell_v1.tcl FORCE
	@flow/stamp.sh $@ $< $(BUILD)/cell_v1.tcl flow/final.tcl flow/grid_v1.tcl flow/summary.tcl flow/settings.tcl \
	  flow/load.tcl constraints/func.sdc $(ECO_EXT_RULES)

$(ECO)/9_final.odb: $(ECO)/final.stamp
	BUILD=$(ECO) EXT_RULES=$(ECO_EXT_RULES) CELL_V1=$(BUILD)/cell_v1.tcl /usr/bin/time -f 'eco final: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) \
	  flow/final.tcl 2>&1 | tee $(ECO)/logs/final.log
	for kind in odb def spef v; do mv -f $(ECO)/final/wcp_final.$$kind $(ECO)/final/wcp_eco.$$kind; done

$(ECO)/final/wcp_eco.gds: $(ECO)/9_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/final/wcp.lyt --reference-dir $(ECO)/final --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'eco gds: %e s, %M kB peak' klayout -zz -rd design_name=wcp \
	  -rd in_def=$(ECO)/final/wcp_eco.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO)/final/wcp.lyt -rd out_file=$(ECO)/final/wcp_eco.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/logs/gds.log
	mv $(ECO)/final/wcp_eco.tmp.gds $@

# kit update, in two rounds
# The banned cells are replaced and routed first. The repairs follow on that layout's parasitics,
# extracted with the raised wire capacitance, because estimates from the global routes of a routed
# database put the clock arrivals 100 ps early and stop repair_design (RSZ-0074). The clock tree
# is frozen: the block's clock repair leaves 10 ps of slew for the raise.
KIT := $(BUILD)/kit_update
KIT_CELLS := $(BUILD)/kit_cells

.PHONY: kit_cells
kit_cells: $(KIT)/raised_rc.tcl
	$(MAKE) --no-print-directory $(KIT_CELLS)/8_route.odb ECO=$(KIT_CELLS) ECO_BANNED=$(KIT)/banned_cells.txt ECO_REPAIR= \
	  ECO_EDITS= ECO_MARKERS= ECO_HOLD_MARGIN=

# A SPEF carries the date of its extraction, and the second round's stamp hashes it, so the SPEF is
# extracted again only when its own inputs change.
$(KIT_CELLS)/raised_spef.stamp: kit_cells FORCE
	@flow/stamp.sh $@ $(KIT_CELLS)/8_route.odb $(KIT)/raised_rc.tcl flow/eco_spef.tcl flow/load.tcl flow/settings.tcl

$(KIT_CELLS)/raised.spef: $(KIT_CELLS)/raised_spef.stamp
	BUILD=$(KIT_CELLS) ECO_INPUT=$(KIT_CELLS)/8_route.odb ECO_LAYER_RC=$(KIT)/raised_rc.tcl \
	  /usr/bin/time -f 'eco spef: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) flow/eco_spef.tcl \
	  2>&1 | tee $(KIT_CELLS)/logs/eco_spef.log

kit_eco: $(KIT_CELLS)/raised.spef
	$(MAKE) --no-print-directory eco ECO=$(BUILD)/kit_eco ECO_INPUT=$(KIT_CELLS)/8_route.odb \
	  ECO_SPEF=$(KIT_CELLS)/raised.spef ECO_BANNED=$(KIT)/banned_cells.txt ECO_REPAIR="design setup hold" \
	  ECO_EDITS= \
	  ECO_LAYER_RC=$(KIT)/raised_rc.tcl ECO_EXT_RULES=$(KIT)/rcx_patterns_raised.rules

$(KIT)/raised_rc.tcl: $(KIT)/banned_cells.txt
	test -s $@
