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
# slice is judged on SIGNOFF_SLICE_CORES while the tops build side by side
# on SIGNOFF_CORES (A0) and SIGNOFF_B0_CORES (B0) threads. Their detailed
# routes and their sign-off runs hold a lock and run one at a time: A0's
# base route peaked at 28.3 GB (run mbx_top_route_6), its ECO route at
# 22.1 GB and its markers step at 20.9 GB (run mbx_top_eco_7), the top's
# sign-off command at about 21 GB of the machine's memory, and A0's route
# beside B0's and the slice's sign-off once ran the 47 GB build machine out
# of memory. The other stages of the tops stay under 5 GB. Each level's own
# make runs serially (-j1): the flow's makefile writes a stage's SDC beside
# its database, and a parallel make stopped on it ("No rule to make target
# 2_1_floorplan.sdc").
#
# Each stage runs through scripts/stage.sh, which logs its start, end,
# threads and peak memory in build/stages/stages.log. With RESUME=1 a stage
# that ended with status 0 in an earlier call is kept, so that a run cut
# off by a stop goes on from the stage that was cut off.
SIGNOFF_CORES       ?= 8
SIGNOFF_B0_CORES    ?= 6
SIGNOFF_SLICE_CORES ?= 1

STAGE := scripts/stage.sh
export RESUME STAGE_PERIOD

.PHONY: signoff signoff-slice-views signoff-slice signoff-top-build signoff-top signoff-top-b0-build \
        signoff-top-b0 signoff-pins signoff-own signoff-own-b0 signoff-own-bad

signoff: signoff-slice signoff-top signoff-top-b0 signoff-pins signoff-own signoff-own-b0 signoff-own-bad

signoff-slice-views:
	$(STAGE) slice-build $(SIGNOFF_CORES) $(MAKE) -j1 slice-abstract NUM_CORES=$(SIGNOFF_CORES)

signoff-slice: signoff-slice-views
	$(STAGE) slice-signoff $(SIGNOFF_SLICE_CORES) signoff run signoff/mbx_slice.toml -j $(SIGNOFF_SLICE_CORES)

# A top is built stage by stage, as top-layout and then top-eco: synthesis
# to placement, tree, global route, detailed route, final report and GDS,
# then the ECO round (repair, its route, the markers step, final report and
# GDS, the open-net check, which routes again when it finds an open net).
# The ECO round repairs timing on the routed database into a flow variant of
# its own. A0 runs a second round on the first one's database and is judged
# on it (flow/top.mk, TOP_SIGNOFF_VARIANT); B0 is judged on its first.
TOP_BUILD_LOCK    := build/.top-build.lock
TOP_STAGES        := place cts grt route final eco-repair eco-route eco-markers eco-finish eco-opens
TOP_ECO2_STAGES   := eco2-repair eco2-route eco2-markers eco2-finish eco2-opens
TOP_LOCKED_STAGES := route eco-route eco-markers eco-opens eco2-route eco2-markers eco2-opens

# $(1) target prefix, $(2) stage name prefix, $(3) threads, $(4) stages
define top_stages
mkdir -p build
for stage in $(4); do \
  lock=; case " $(TOP_LOCKED_STAGES) " in *" $$stage "*) lock="--lock $(TOP_BUILD_LOCK)";; esac; \
  $(STAGE) $$lock $(2)-$$stage $(3) $(MAKE) -j1 $(1)-$$stage TOP_CORES=$(3) || exit 1; \
done
endef

signoff-top-build: signoff-slice-views
	$(call top_stages,top,a0,$(SIGNOFF_CORES),$(TOP_STAGES) $(TOP_ECO2_STAGES))

signoff-top: signoff-top-build signoff-slice
	$(STAGE) --lock $(TOP_BUILD_LOCK) a0-signoff $(SIGNOFF_CORES) signoff run signoff/mbx_top.toml -j $(SIGNOFF_CORES)

# B0 is the same flow on its own floorplan, judged against the top's limits.
signoff-top-b0-build: signoff-slice-views
	$(call top_stages,top-b0,b0,$(SIGNOFF_B0_CORES),$(TOP_STAGES))

signoff-top-b0: signoff-top-b0-build signoff-slice
	$(STAGE) --lock $(TOP_BUILD_LOCK) b0-signoff $(SIGNOFF_B0_CORES) signoff run signoff/mbx_top_b0.toml -j $(SIGNOFF_B0_CORES)

# B0's kept pins against A0's, on the routed tops
signoff-pins: signoff-top-build signoff-top-b0-build
	$(STAGE) pin-compare 1 $(MAKE) -j1 pin-compare

# Targets run one after the other as stages, each whatever the others gave
# (as make -k). $(1) stage name prefix, $(2) targets, $(3) make arguments
define own_stages
status=0; \
for target in $(2); do \
  $(STAGE) $(1)-$$target $(CHECK_THREADS) $(MAKE) -j1 $$target $(3) || status=1; \
done; \
exit $$status
endef

# Flat timing, flat insertion and skew, SLVT share, utilization and
# channels, the scan shift simulations and the four-state reset check
OWN_CHECKS := check-flat-timing check-clock-insertion check-slvt check-utilization check-spares

signoff-own: signoff-top
	$(call own_stages,a0,$(OWN_CHECKS) check-spares-slice scan-shift-slice scan-shift-top reset-x)

# The same scripts on the B0 top, with their reports in folders of their own
B0_CHECKS = CHECK_SIGNOFF_TOP=build/signoff/mbx_top_b0 CHECK_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top \
            CHECK_TOP_VARIANT=$(TOP_B0_SIGNOFF_VARIANT) SCAN_TOP_VARIANT=$(TOP_B0_SIGNOFF_VARIANT) \
            FLAT_DIR=build/checks_flat_b0 CLOCK_DIR=build/checks_clock_b0 SLVT_DIR=build/checks_slvt_b0 \
            UTILIZATION_DIR=build/checks_utilization_b0 SPARES_LEVEL=b0 \
            SCAN_TOP_RESULTS=build/mbx_top_b0/results/asap7/mbx_top SCAN_TOP_OUT=build/scan_shift_top_b0

signoff-own-b0: signoff-top-b0
	$(call own_stages,b0,$(OWN_CHECKS) scan-shift-top,$(B0_CHECKS))

# Each own script must still fail on its bad input.
signoff-own-bad: signoff-own
	$(call own_stages,bad,check-flat-timing-bad check-clock-insertion-bad check-slvt-bad check-utilization-bad \
	    check-spares-bad scan-shift-bad scan-shift-spare-bad reset-x-bad)

# --------------------------------------------------------------------------
# Release
# --------------------------------------------------------------------------

# One clean build and sign-off of all three levels, the views of all three
# with the pin maps, and then the sign-off command's release bars on each
# level whose sign-off passed (the tops one at a time, under the lock). Stages are kept across a stop
# (RESUME=1), and the machine's used memory is sampled into
# build/stages/memory.log while the run goes on.
.PHONY: release release-views release-levels release-slice release-top release-top-b0

release:
	mkdir -p build/stages
	scripts/mem_sample.sh build/stages/memory.log 30 & sampler=$$!; \
	status=0; \
	$(MAKE) -j3 -k signoff RESUME=1 || status=1; \
	$(MAKE) -j1 release-views RESUME=1 || status=1; \
	$(MAKE) -j3 -k release-levels RESUME=1 || status=1; \
	kill $$sampler; \
	echo "release: make exit status $$status"; \
	exit $$status

release-views:
	status=0; \
	$(STAGE) views-slice 1 $(MAKE) -j1 views-slice || status=1; \
	$(STAGE) views-a0 1 $(MAKE) -j1 views-top views-pins-a0 || status=1; \
	$(STAGE) views-b0 1 $(MAKE) -j1 views-top-b0 views-pins-b0 || status=1; \
	exit $$status

# $(1) stage prefix, $(2) sign-off configuration, $(3) threads, $(4) lock
define release_level
test -f build/stages/$(1)-signoff.done || { echo "release: $(1) did not pass sign-off, release bars not run"; exit 1; }
$(STAGE) $(4) $(1)-release $(3) signoff run signoff/$(2).toml --release -j $(3) --out build/signoff/$(2)_release
endef

release-levels: release-slice release-top release-top-b0

release-slice:
	$(call release_level,slice,mbx_slice,$(SIGNOFF_SLICE_CORES))

release-top:
	$(call release_level,a0,mbx_top,$(SIGNOFF_CORES),--lock $(TOP_BUILD_LOCK))

release-top-b0:
	$(call release_level,b0,mbx_top_b0,$(SIGNOFF_B0_CORES),--lock $(TOP_BUILD_LOCK))

clean:
	rm -rf build/*
