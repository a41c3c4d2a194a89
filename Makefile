SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
NUM_CORES := 8
CAM_DEPTH ?= 32

BUILD ?= build/wcp
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
MODEL_FILES ?= $(sort $(wildcard models/*.v))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# cells that synthesis and repair must not use
#   *x1p*, *xp*                fractional drives, kept out by the platform to ease pin access
#   SDF*, ICG*                 scan flops come from the scan stage, clock gates from wcp_clock_gate
#   DFFHQx4, DFFLQx4           no scan twin: SDFH has only QN
#   DFFLQN*, SDFL*             falling-edge flops would need a chain of their own
#   DFFASRHQNx1                asynchronous set and reset, no scan twin
#   DHL*, DLL*                 latches, which scan can't load
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHL* DLL*

export NUM_CORES CAM_DEPTH BUILD PLATFORM_DIR
export DONT_USE_CELLS := $(DONT_USE)
export PROJECT_ROOT := $(CURDIR)

ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
        RTL_FILES="$(abspath $(RTL_FILES))" MODEL_FILES="$(abspath $(MODEL_FILES))" \
        DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(NUM_CORES) CAM_DEPTH=$(CAM_DEPTH)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/wcp/base

OPENROAD = /usr/bin/time -f '$(1): %e s, %M kB peak' \
           openroad -exit -no_init -threads $(NUM_CORES) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log

.PHONY: synth floorplan pdn scan place report check_floorplan clean FORCE
synth: $(BUILD)/synth/wcp_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
report: $(BUILD)/reports/place_timing.txt

check_floorplan: $(BUILD)/5_place.odb
	CHECK_PART=floorplan openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_PART=placed openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1 | tee -a $(BUILD)/logs/check_floorplan.log

# synthesis
$(BUILD)/synth.stamp: $(RTL_FILES) $(MODEL_FILES) FORCE
	@flow/stamp.sh $@ $(RTL_FILES) $(MODEL_FILES) flow/config.mk constraints/func.sdc \
	  CAM_DEPTH=$(CAM_DEPTH) "DONT_USE=$(DONT_USE)"

$(BUILD)/synth/wcp_synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(ORFS) clean_synth
	/usr/bin/time -f 'synth: %e s, %M kB peak' $(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(ORFS_WORK)/reports/asap7/wcp/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	mv $@.tmp $@

# floorplan
$(BUILD)/floorplan.stamp: $(BUILD)/synth/wcp_synth.v FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl flow/settings.tcl flow/load.tcl constraints/func.sdc

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call OPENROAD,floorplan)

# power grid
$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/pdn.tcl flow/grid_v1.tcl flow/settings.tcl flow/load.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(call OPENROAD,pdn)

# scan flops
$(BUILD)/scan.stamp: $(BUILD)/3_pdn.odb FORCE
	@flow/stamp.sh $@ $< flow/scan.tcl flow/settings.tcl flow/load.tcl

$(BUILD)/4_scan.odb: $(BUILD)/scan.stamp
	$(call OPENROAD,scan)

# placement, chain stitching and repair
$(BUILD)/place.stamp: $(BUILD)/4_scan.odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/stitch.tcl flow/paths.tcl flow/settings.tcl flow/load.tcl \
	  constraints/func.sdc

$(BUILD)/5_place.odb: $(BUILD)/place.stamp
	$(call OPENROAD,place)

# placed timing, worst paths by class, congestion and a picture
$(BUILD)/reports/place_timing.txt: $(BUILD)/5_place.odb flow/report.tcl flow/paths.tcl
	$(call OPENROAD,report)
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/5_place.def -rd png=$(BUILD)/reports/place.png

clean:
	rm -rf $(BUILD)

# function: the bench, mutants and coverage on the RTL through the sign-off command
.PHONY: bench mutants xcheck model early signoff-function ci
bench:
	signoff run signoff/wcp.toml --only lock,design,bench

mutants:
	signoff run signoff/wcp.toml --only lock,design,bench,mutants,coverage

# four-state check: no control output unknown after reset (Icarus)
xcheck:
	rm -rf build/xcheck
	mkdir -p build/xcheck
	iverilog -g2012 -gno-assertions -o build/xcheck/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MODEL_FILES) $(RTL_FILES) \
	  2>&1 | grep -v "sorry: ifnone" || true
	test -f build/xcheck/xcheck.vvp
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/xcheck.log
	grep -q "^XCHECK PASS" build/xcheck/xcheck.log
	! grep -q "XCHECK FAIL" build/xcheck/xcheck.log

# protocol models, outside CI
include model/model.mk

# constraints and taps of the placed design at every mode and corner
early: $(BUILD)/5_place.odb
	signoff run signoff/wcp.toml --early $(BUILD)/5_place.odb

# the landing checks, in two lanes side by side: the simulations, and synthesis through placement
# with the checks of the placed design; each step is logged and counted, a step without a result
# counts as failed, and the last line gives the totals
CI_LOGS := build/ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	lane() { \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo $$result > $(CI_LOGS)/$$step.result; \
	    echo "== $$step $$result, $$(( $$(date +%s) - start )) s"; \
	  done; \
	}; \
	lane mutants xcheck & \
	lane place check_floorplan early & \
	wait; \
	passed=0; failed=0; \
	for step in mutants xcheck place check_floorplan early; do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log; \
	  result=$$(cat $(CI_LOGS)/$$step.result 2>/dev/null || echo FAILED); \
	  echo "== $$step $$result"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: cts route final gds
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/final/wcp_final.gds

# clock trees, port budgets from the built trees, repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/5_place.odb FORCE
	@flow/stamp.sh $@ $< flow/cts.tcl flow/restitch.tcl flow/summary.tcl flow/settings.tcl flow/load.tcl constraints/func.sdc \
	  "DONT_USE=$(DONT_USE)"

$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp
	$(call OPENROAD,cts)

# global route with repair (7_groute.odb)
$(BUILD)/route.stamp: $(BUILD)/6_cts.odb FORCE
	@flow/stamp.sh $@ $< flow/route.tcl flow/summary.tcl flow/settings.tcl flow/load.tcl constraints/func.sdc \
	  "DONT_USE=$(DONT_USE)"

$(BUILD)/7_groute.odb: $(BUILD)/route.stamp
	$(call OPENROAD,route)

# detailed route in a session of its own, reading the written 7_groute.odb, so that two runs from
# the same inputs give the same routed database (flow/route.tcl says why)
$(BUILD)/droute.stamp: $(BUILD)/7_groute.odb FORCE
	@flow/stamp.sh $@ $< flow/droute.tcl flow/settings.tcl flow/load.tcl

$(BUILD)/8_route.odb: $(BUILD)/droute.stamp
	$(call OPENROAD,droute)

# repair after routing, on parasitics extracted from the routed database
# It runs as three ECOs (flow/eco.mk) in folders of their own. The first moves port registers to
# the mean clock arrival and repairs the clock tree's slew, and is routed and extracted again, so
# that the second repairs slew and capacitance, setup and hold with the new tree wires' delays. The
# second also repairs the tree's slew once more, and its hold repair sees the wires of those new
# repeaters only as estimates; in run clean_v3 the routed result then missed hold at FF by 4.5 ps on
# a macro whose clock runs through one of them. The third repairs hold alone on the extracted
# parasitics of the second's routed result. The block's closed routed database is
# $(FIX_HOLD)/8_route.odb.
FIX_CLOCK := $(BUILD)/fix_clock
FIX := $(BUILD)/fix
FIX_HOLD := $(BUILD)/fix_hold
.PHONY: fix fix_clock fix_hold
$(BUILD)/route_spef.stamp: $(BUILD)/8_route.odb FORCE
	@flow/stamp.sh $@ $< flow/eco_spef.tcl flow/load.tcl flow/settings.tcl

$(FIX)/route.spef: $(BUILD)/route_spef.stamp
	mkdir -p $(FIX)/logs
	BUILD=$(FIX) ECO_INPUT=$(BUILD)/8_route.odb ECO_SPEF_OUT=$@ \
	  /usr/bin/time -f 'route spef: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) flow/eco_spef.tcl \
	  2>&1 | tee $(FIX)/logs/route_spef.log

# Every ECO variable is given, because a kit ECO's own settings would reach this make through
# MAKEFLAGS (a kit ECO once repaired this stage with its banned cells).
fix_clock: $(FIX)/route.spef
	$(MAKE) --no-print-directory $(FIX_CLOCK)/8_route.odb ECO=$(FIX_CLOCK) ECO_INPUT=$(BUILD)/8_route.odb \
	  ECO_SPEF=$(FIX)/route.spef ECO_AFTER=$(FIX)/route.spef ECO_REPAIR= \
	  ECO_MARKERS=$(BUILD)/reports/route_drc.rpt ECO_EDITS="flow/port_registers.tcl flow/clock_repair.tcl" \
	  ECO_HOLD_MARGIN= ECO_BANNED= ECO_LAYER_RC= ECO_EXT_RULES=

$(FIX_CLOCK)/clock_spef.stamp: fix_clock FORCE
	@flow/stamp.sh $@ $(FIX_CLOCK)/8_route.odb flow/eco_spef.tcl flow/load.tcl flow/settings.tcl

$(FIX_CLOCK)/clock.spef: $(FIX_CLOCK)/clock_spef.stamp
	BUILD=$(FIX_CLOCK) ECO_INPUT=$(FIX_CLOCK)/8_route.odb ECO_SPEF_OUT=$@ \
	  /usr/bin/time -f 'clock spef: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) flow/eco_spef.tcl \
	  2>&1 | tee $(FIX_CLOCK)/logs/clock_spef.log

fix: $(FIX_CLOCK)/clock.spef
	$(MAKE) --no-print-directory $(FIX)/8_route.odb ECO=$(FIX) ECO_INPUT=$(FIX_CLOCK)/8_route.odb \
	  ECO_SPEF=$(FIX_CLOCK)/clock.spef ECO_AFTER=$(FIX_CLOCK)/clock.spef ECO_REPAIR="design setup hold" \
	  ECO_MARKERS=$(FIX_CLOCK)/reports/eco_drc.rpt ECO_EDITS=flow/clock_repair.tcl ECO_HOLD_MARGIN= \
	  ECO_BANNED= ECO_LAYER_RC= ECO_EXT_RULES=

$(FIX)/fix_spef.stamp: fix FORCE
	@flow/stamp.sh $@ $(FIX)/8_route.odb flow/eco_spef.tcl flow/load.tcl flow/settings.tcl

$(FIX)/fix.spef: $(FIX)/fix_spef.stamp
	BUILD=$(FIX) ECO_INPUT=$(FIX)/8_route.odb ECO_SPEF_OUT=$@ \
	  /usr/bin/time -f 'fix spef: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES) flow/eco_spef.tcl \
	  2>&1 | tee $(FIX)/logs/fix_spef.log

fix_hold: $(FIX)/fix.spef
	$(MAKE) --no-print-directory $(FIX_HOLD)/8_route.odb ECO=$(FIX_HOLD) ECO_INPUT=$(FIX)/8_route.odb \
	  ECO_SPEF=$(FIX)/fix.spef ECO_AFTER=$(FIX)/fix.spef ECO_REPAIR=hold \
	  ECO_MARKERS=$(FIX)/reports/eco_drc.rpt ECO_EDITS= ECO_HOLD_MARGIN= \
	  ECO_BANNED= ECO_LAYER_RC= ECO_EXT_RULES=

# fill, final checks, extraction, database, DEF, SPEF and netlist
$(BUILD)/final.stamp: fix_hold $(BUILD)/cell_v1.tcl FORCE
	@flow/stamp.sh $@ $(FIX_HOLD)/8_route.odb $(BUILD)/cell_v1.tcl flow/final.tcl flow/grid_v1.tcl flow/summary.tcl \
	  flow/settings.tcl flow/load.tcl constraints/func.sdc

$(BUILD)/9_final.odb: $(BUILD)/final.stamp
	FINAL_INPUT=$(FIX_HOLD)/8_route.odb CELL_V1=$(BUILD)/cell_v1.tcl $(call OPENROAD,final)

# the V1 cuts of every cell, from the kit's cell layouts, for the final stage's stack trim
# (generated into the build folder at each run, never committed)
$(BUILD)/cell_v1.stamp: FORCE
	@flow/stamp.sh $@ flow/cell_v1.py $(CELL_GDS)

$(BUILD)/cell_v1.tcl: $(BUILD)/cell_v1.stamp
	klayout -zz -r flow/cell_v1.py -rd gds="$(CELL_GDS)" -rd out=$@.tmp
	mv $@.tmp $@

# layout from the final DEF and the cells' GDS; the SRAM macros have none and stay empty
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/wcp_final.gds: $(BUILD)/9_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/final/wcp.lyt --reference-dir $(BUILD)/final --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds: %e s, %M kB peak' klayout -zz -rd design_name=wcp \
	  -rd in_def=$(BUILD)/final/wcp_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/final/wcp.lyt -rd out_file=$(BUILD)/final/wcp_final.tmp.gds \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log
	mv $(BUILD)/final/wcp_final.tmp.gds $@

# hand-off views: abstract, timing models at each corner, constraints, netlist and parasitics
VIEWS := $(BUILD)/views
.PHONY: views
views: $(VIEWS)/wcp_slow.lib

# $(1): the stage's folder, $(2): its final database's name
define WRITE_VIEWS
	mkdir -p $(1)/views
	for view in lef func shift fast slow; do \
	  BUILD=$(1) VIEW_STEM=$(2) VIEW=$$view openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl \
	    2>&1 | tee $(1)/logs/views_$$view.log; \
	done
	cp $(1)/final/$(2).v $(1)/final/$(2).spef $(1)/final/$(2).gds $(1)/views/
	@for file in wcp.lef wcp_func.sdc wcp_shift.sdc wcp_fast.lib wcp_slow.lib; do \
	  test -s $(1)/views/$$file || { echo "view $$file was not written"; exit 1; }; \
	done
endef

$(VIEWS)/wcp_slow.lib: $(BUILD)/9_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc
	$(call WRITE_VIEWS,$(BUILD),wcp_final)

# the same views of the kit-update ECO's database
# The abstract and both timing models are committed in views/eco (generated files; see its README),
# and sign-off compares them with these.
ECO_DIR := $(BUILD)/kit_eco
.PHONY: eco_views eco_views_commit
eco_views: kit_eco
	$(MAKE) --no-print-directory $(ECO_DIR)/views/wcp_slow.lib

$(ECO_DIR)/views/wcp_slow.lib: $(ECO_DIR)/9_final.odb flow/views.tcl constraints/func.sdc constraints/shift.sdc
	$(call WRITE_VIEWS,$(ECO_DIR),wcp_eco)

eco_views_commit: eco_views
	cp $(ECO_DIR)/views/wcp.lef $(ECO_DIR)/views/wcp_slow.lib $(ECO_DIR)/views/wcp_fast.lib views/eco/

# sign-off: the whole command on the final layout, then the project's own checks of the targets
# that the command does not measure; each step is counted, and only SIGNOFF PASS counts as passed
.PHONY: signoff signoff-command eco-signoff-command scan_shift slvt_share clock_slew eco_clock_slew check_final
signoff-command:
	signoff run signoff/wcp.toml --record 2>&1 | tee $(BUILD)/logs/signoff.log
	tail -1 $(BUILD)/logs/signoff.log | grep -q "^SIGNOFF PASS"

# the kit-update ECO's sign-off, on the database and views that eco_views builds
eco-signoff-command:
	signoff run signoff/wcp_eco.toml --record 2>&1 | tee $(BUILD)/logs/signoff_eco.log
	tail -1 $(BUILD)/logs/signoff_eco.log | grep -q "^SIGNOFF PASS"

scan_shift: $(BUILD)/9_final.odb
	scripts/scan_shift.py $(BUILD)/final/wcp_final.v $(BUILD)/scan_shift

slvt_share: $(BUILD)/9_final.odb
	SLVT_DB=$(BUILD)/final/wcp_final.odb openroad -exit -no_init -threads $(NUM_CORES) scripts/slvt_share.tcl

clock_slew: $(BUILD)/9_final.odb
	CLOCK_DB=$(BUILD)/final/wcp_final.odb CLOCK_SPEF=$(BUILD)/final/wcp_final.spef \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_slew.tcl

eco_clock_slew:
	CLOCK_DB=$(ECO_DIR)/final/wcp_eco.odb CLOCK_SPEF=$(ECO_DIR)/final/wcp_eco.spef \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_slew.tcl

check_final: $(BUILD)/9_final.odb
	CHECK_PART=placed PLACED_DB=$(BUILD)/final/wcp_final.odb \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The block's steps and the kit ECO's steps run side by side, each group in order, because the
# ECO's database is built from the block's final one and nothing else is shared.
BLOCK_STEPS := signoff-command scan_shift slvt_share clock_slew check_final check_floorplan xcheck
ECO_STEPS := raise_check eco_views eco_check eco_check_cases eco_clock_slew eco-signoff-command
signoff: gds views
	@mkdir -p $(BUILD)/logs
	@run_steps() { \
	  group=$$1; shift; \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/logs/step_$$step.log 2>&1; then \
	      echo "== $$step passed"; else echo "== $$step FAILED"; fi | tee -a $(BUILD)/logs/signoff_$$group.txt; \
	  done; }; \
	rm -f $(BUILD)/logs/signoff_block.txt $(BUILD)/logs/signoff_eco.txt; \
	run_steps block $(BLOCK_STEPS) & run_steps eco $(ECO_STEPS) & wait; \
	passed=$$(cat $(BUILD)/logs/signoff_block.txt $(BUILD)/logs/signoff_eco.txt | grep -c " passed$$" || true); \
	failed=$$(( $(words $(BLOCK_STEPS) $(ECO_STEPS)) - passed )); \
	echo "signoff: $$passed passed, $$failed failed (logs in $(BUILD)/logs/step_*.log)"; \
	test $$failed -eq 0

# ECO stages on the routed database, the kit update and its checks
include flow/eco.mk
include scripts/eco_check.mk
