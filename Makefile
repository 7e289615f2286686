# ==========================================================================
# Makefile -- Baikal-MBX build, checks and sign-off
# ==========================================================================

SHELL       := /bin/bash
PYTHON      ?= python3

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all lint reset-x reset-x-bad signoff signoff-slice signoff-top clean

all: slice-place top-place

# --------------------------------------------------------------------------
# Flow stages of each level
# --------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
include flow/top_b0.mk
include flow/scan.mk
include flow/checks.mk
include flow/views.mk
include formal/model.mk

# --------------------------------------------------------------------------
# RTL checks
# --------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS := sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/fakeram7_256x32.v sim/icg_model.v

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module mbx_top $(RTL_FILES) $(SIM_MODELS)

reset-x:
	mkdir -p build/reset_x
	iverilog -g2012 -o build/reset_x/sim -s reset_x_check tests/reset_x_check.sv $(RTL_FILES) $(SIM_MODELS)
	vvp -n build/reset_x/sim | tee build/reset_x/sim.log
	grep -q '^RESET-X PASS' build/reset_x/sim.log

# The check must fail on a copy of the RTL with one reset removed.
reset-x-bad:
	rm -rf build/reset_x_bad
	mkdir -p build/reset_x_bad
	cp -r rtl build/reset_x_bad/
	patch -s -d build/reset_x_bad -p1 < tests/cases/reset_x_bad.patch
	iverilog -g2012 -o build/reset_x_bad/sim -s reset_x_check tests/reset_x_check.sv \
	    $(addprefix build/reset_x_bad/,$(RTL_FILES)) $(SIM_MODELS)
	vvp -n build/reset_x_bad/sim > build/reset_x_bad/sim.log || true
	grep '^RESET-X FAIL' build/reset_x_bad/sim.log
	grep -q 'req_ready' build/reset_x_bad/sim.log

# --------------------------------------------------------------------------
# Supply feed points for IR drop
# --------------------------------------------------------------------------

# The top is fed from bumps at 50 um a rail, and each slice at the
# crossings of the top's M7 straps with its own M6 straps. Both files are
# generated from the floorplans and committed.
POWER_TOP_ODB   ?= $(TOP_RESULTS)/2_floorplan.odb
POWER_SLICE_ODB ?= $(SLICE_RESULTS)/2_floorplan.odb

.PHONY: power-sources

power-sources:
	$(PYTHON) scripts/power_sources.py top $(POWER_TOP_ODB) --pitch 50 --pad 16 --out signoff/mbx_top.power.toml
	$(PYTHON) scripts/power_sources.py slice $(POWER_SLICE_ODB) --top-odb $(POWER_TOP_ODB) \
	    --out signoff/mbx_slice.power.toml

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# .ci/run runs the two streams side by side, so their cores add up to 14.
CI_FLOW_CORES     ?= 8
CI_FUNCTION_CORES ?= 6

CI_FLOW_STEPS     := ci-slice-place ci-floorplan ci-floorplan-bad ci-slice-early
CI_FUNCTION_STEPS := ci-top-function ci-slice-function ci-reset-x ci-reset-x-bad ci-pin-map-bad ci-top-early
CI_STEPS          := $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS)

.PHONY: ci ci-flow-steps ci-function-steps $(CI_STEPS)

ci-flow-steps:
	@echo $(CI_FLOW_STEPS)

ci-function-steps:
	@echo $(CI_FUNCTION_STEPS)

ci:
	bash .ci/run

ci-top-function:
	signoff run signoff/mbx_top.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,mutants,coverage --out build/ci/top_function

ci-slice-function:
	signoff run signoff/mbx_slice.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,mutants,coverage --out build/ci/slice_function

ci-reset-x: reset-x

ci-reset-x-bad: reset-x-bad

ci-pin-map-bad:
	$(MAKE) top-pin-map-bad

ci-slice-place:
	$(MAKE) slice-place NUM_CORES=$(CI_FLOW_CORES)

ci-floorplan:
	$(MAKE) check-floorplan NUM_CORES=$(CI_FLOW_CORES)

ci-floorplan-bad:
	$(MAKE) check-floorplan-bad NUM_CORES=$(CI_FLOW_CORES)

ci-slice-early:
	signoff run signoff/mbx_slice.toml -j $(CI_FLOW_CORES) --early $(SLICE_PLACED_ODB) --out build/ci/slice_early

ci-top-early:
	$(MAKE) top-early TOP_CORES=$(CI_FUNCTION_CORES)

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every level is built to GDS first, ECO stages included, then judged by the
# sign-off command, then by the project's own scripts. The tops read the
# slice's views, and their sign-off reads the slice's run. With make -j3 the
# slice is judged on SIGNOFF_SLICE_CORES while the tops build on
# SIGNOFF_CORES (A0) and SIGNOFF_B0_CORES (B0) threads, one top at a time:
# A0's detailed route alone peaked at 27 GB, and beside B0's route and the
# slice's sign-off it ran the 47 GB build machine out of memory. A top is
# judged while the other builds. Each level's own make runs serially
# (-j1): the flow's makefile writes a stage's SDC beside its database, and a
# parallel make stopped on it ("No rule to make target 2_1_floorplan.sdc").
SIGNOFF_CORES       ?= 8
SIGNOFF_B0_CORES    ?= 6
SIGNOFF_SLICE_CORES ?= 1

.PHONY: signoff signoff-slice-views signoff-slice signoff-top-build signoff-top signoff-top-b0-build \
        signoff-top-b0 signoff-pins signoff-own signoff-own-b0 signoff-own-bad

signoff: signoff-slice signoff-top signoff-top-b0 signoff-pins signoff-own signoff-own-b0 signoff-own-bad

signoff-slice-views:
	$(MAKE) -j1 slice-abstract NUM_CORES=$(SIGNOFF_CORES)

signoff-slice: signoff-slice-views
	signoff run signoff/mbx_slice.toml -j $(SIGNOFF_SLICE_CORES)

# The top's ECO round repairs timing on the routed database into a flow
# variant of its own, whose final database and GDS are judged. A second
# round (top-eco2) is kept for a database that the first leaves short.
TOP_BUILD_LOCK := build/.top-build.lock

signoff-top-build: signoff-slice-views
	mkdir -p build
	flock $(TOP_BUILD_LOCK) sh -c '$(MAKE) -j1 top-layout TOP_CORES=$(SIGNOFF_CORES) && \
	    $(MAKE) -j1 top-eco TOP_CORES=$(SIGNOFF_CORES)'

signoff-top: signoff-top-build signoff-slice
	signoff run signoff/mbx_top.toml -j $(SIGNOFF_CORES)

# B0 is the same flow on its own floorplan, judged against the top's limits.
signoff-top-b0-build: signoff-slice-views
	mkdir -p build
	flock $(TOP_BUILD_LOCK) sh -c '$(MAKE) -j1 top-b0-layout TOP_CORES=$(SIGNOFF_B0_CORES) && \
	    $(MAKE) -j1 top-b0-eco TOP_CORES=$(SIGNOFF_B0_CORES)'

signoff-top-b0: signoff-top-b0-build signoff-slice
	signoff run signoff/mbx_top_b0.toml -j $(SIGNOFF_B0_CORES)

# B0's kept pins against A0's, on the routed tops
signoff-pins: signoff-top-build signoff-top-b0-build
	$(MAKE) -j1 pin-compare

# Flat timing, flat insertion and skew, SLVT share, utilization and
# channels, the scan shift simulations and the four-state reset check
signoff-own: signoff-top
	$(MAKE) -j1 -k check-own scan-shift-slice scan-shift-top reset-x

# The same scripts on the B0 top, with their reports in folders of their own
B0_CHECKS = CHECK_SIGNOFF_TOP=build/signoff/mbx_top_b0 CHECK_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top \
            FLAT_DIR=build/checks_flat_b0 CLOCK_DIR=build/checks_clock_b0 SLVT_DIR=build/checks_slvt_b0 \
            UTILIZATION_DIR=build/checks_utilization_b0 \
            SCAN_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top SCAN_TOP_OUT=build/scan_shift_top_b0

signoff-own-b0: signoff-top-b0
	$(MAKE) -j1 -k check-own scan-shift-top $(B0_CHECKS)

# Each own script must still fail on its bad input.
signoff-own-bad: signoff-own
	$(MAKE) -j1 -k check-flat-timing-bad check-clock-insertion-bad check-slvt-bad check-utilization-bad \
	    scan-shift-bad reset-x-bad

clean:
	rm -rf build/*
