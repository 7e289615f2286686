# ==========================================================================
# Makefile -- Baikal-MBX build, checks and sign-off
# ==========================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
CI_CORES    ?= 8

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-steps $(CI_STEPS) bench lint reset-x model signoff signoff-slice signoff-top early clean

all: slice-place top-place

# --------------------------------------------------------------------------
# Flow stages of each level
# --------------------------------------------------------------------------

include flow/flow.mk
include flow/top.mk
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

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

CI_STEPS := ci-slice-function ci-top-function ci-reset-x ci-slice-place ci-floorplan ci-slice-early ci-top-early

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

ci-slice-function:
	signoff run signoff/mbx_slice.toml -j $(CI_CORES) --only lock,design,bench,mutants --out build/ci/slice_function

ci-top-function:
	signoff run signoff/mbx_top.toml -j $(CI_CORES) --only lock,design,bench,mutants --out build/ci/top_function

ci-reset-x: reset-x

ci-slice-place:
	$(MAKE) slice-place NUM_CORES=$(CI_CORES)

ci-floorplan:
	$(MAKE) check-floorplan

ci-slice-early:
	signoff run signoff/mbx_slice.toml -j $(CI_CORES) --early $(SLICE_PLACED_ODB) --out build/ci/slice_early

ci-top-early:
	$(MAKE) top-synth NUM_CORES=$(CI_CORES)
	signoff run signoff/mbx_top.toml -j $(CI_CORES) --early $(TOP_SYNTH_NETLIST) --out build/ci/top_early

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

signoff: signoff-slice signoff-top

signoff-slice:
	signoff run signoff/mbx_slice.toml

signoff-top:
	signoff run signoff/mbx_top.toml

clean:
	rm -rf build/*
