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
	@flow/stamp.sh $@ $< flow/pdn.tcl flow/settings.tcl flow/load.tcl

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

# the landing checks; each step is counted, and the last line gives the totals
ci:
	@passed=0; failed=0; \
	for step in mutants xcheck place check_floorplan early; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
