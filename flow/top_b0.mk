# ==========================================================================
# top_b0.mk -- flow targets of the B0 top
# ==========================================================================

# B0 runs the top's scripts in a work folder of its own, with the geometry
# of flow/mbx_top_b0/config.mk. Cell lists and slice views are the A0 top's.
TOP_B0_CONFIG  := flow/mbx_top_b0/config.mk
TOP_B0_WORK    := build/mbx_top_b0
TOP_B0_RESULTS := $(TOP_B0_WORK)/results/asap7/mbx_top/base

TOP_B0_SYNTH_NETLIST := $(TOP_B0_RESULTS)/1_2_yosys.v
TOP_B0_PLACED_ODB    := $(TOP_B0_RESULTS)/3_place.odb

TOP_B0_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_B0_CONFIG) \
              WORK_HOME=$(TOP_B0_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: top-b0-synth top-b0-early top-b0-floorplan top-b0-place top-b0-place-report top-b0-pin-map \
        top-b0-cts top-b0-grt top-b0-route top-b0-final top-b0-eco top-b0-eco-repair top-b0-eco-route top-b0-eco-markers top-b0-eco-finish top-b0-eco-opens top-b0-eco2 top-b0-eco2-repair top-b0-eco2-route top-b0-eco2-markers top-b0-eco2-finish top-b0-eco2-opens top-b0-layout top-b0-clock-report \
        top-b0-image top-b0-power-sources pin-compare pin-compare-bad

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
# B0 synthesizes the frozen RTL again, with A0's settings.
top-b0-synth:
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth
	@awk '$$NF == "cells" { total = $$1 } END { print "top cells, own logic:", total - 8 }' \
	    $(TOP_B0_WORK)/reports/asap7/mbx_top/base/synth_stat.txt

top-b0-early: top-b0-synth
	signoff run signoff/mbx_top_b0.toml --early $(TOP_B0_SYNTH_NETLIST) -D slice_views=$(TOP_SLICE_VIEWS) \
	    --out build/top_b0_early -j $(TOP_CORES)

top-b0-floorplan: top-b0-synth
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-pin-map

top-b0-place: top-b0-floorplan
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-place-report

top-b0-cts:
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts

top-b0-grt:
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-grt

top-b0-route:
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-b0-final:
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds

# Timing repair on the routed B0 top, as for A0 (top-eco)
TOP_B0_ECO_RESULTS := $(TOP_B0_WORK)/results/asap7/mbx_top/$(TOP_ECO_VARIANT)

top-b0-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-repair
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-markers
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-opens

top-b0-eco-repair:
	mkdir -p $(TOP_B0_ECO_RESULTS)
	rm -f $(TOP_B0_ECO_RESULTS)/final_route_drc.rpt $(TOP_B0_ECO_RESULTS)/open_nets.txt
	set -o pipefail; $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_ODB=$(abspath $(TOP_B0_RESULTS)/6_final.odb) ECO_SOURCE_SPEF=$(abspath $(TOP_B0_RESULTS)/6_final.spef) \
	  ECO_SOURCE_DRC=$(abspath $(TOP_B0_WORK)/reports/asap7/mbx_top/base/5_route_drc.rpt) \
	  ECO_RESULTS_DIR=$(abspath $(TOP_B0_ECO_RESULTS)) ECO_SETUP_MARGIN=5

# Detailed route of the repaired nets, in a process of its own
top-b0-eco-route:
	set -o pipefail; $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_droute.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_RESULTS_DIR=$(abspath $(TOP_B0_ECO_RESULTS))

top-b0-eco-markers:
	set -o pipefail; $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_markers.tcl RUN_LOG_NAME_STEM=eco_markers \
	  ECO_RESULTS_DIR=$(abspath $(TOP_B0_ECO_RESULTS))

top-b0-eco-finish:
	cp $(TOP_B0_ECO_RESULTS)/6_1_fill.sdc $(TOP_B0_ECO_RESULTS)/6_final.sdc
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

TOP_B0_ECO_OPENS = $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
                   RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_opens.tcl RUN_LOG_NAME_STEM=eco_opens \
                   ECO_RESULTS_DIR=$(abspath $(TOP_B0_ECO_RESULTS))

top-b0-eco-opens:
	set -o pipefail; $(TOP_B0_ECO_OPENS)
	if [ -s $(TOP_B0_ECO_RESULTS)/open_nets.txt ]; then \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-markers TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) && \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-finish TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) && \
	  $(TOP_B0_ECO_OPENS) && \
	  if [ -s $(TOP_B0_ECO_RESULTS)/open_nets.txt ]; then \
	    echo "ECO opens: still open after a second route:"; cat $(TOP_B0_ECO_RESULTS)/open_nets.txt; exit 1; \
	  fi; \
	fi

# Second repair round, as for A0 (top-eco2)
TOP_B0_ECO2_RESULTS := $(TOP_B0_WORK)/results/asap7/mbx_top/$(TOP_ECO2_VARIANT)

# B0 is judged on its first round, which meets setup and hold. A second
# round on it lost 4.2 ps of setup in its route (+3.0 ps to -1.2 ps, run
# mbx_top_b0_eco_8), and top-b0-eco2 stays for a first round left short.
TOP_B0_SIGNOFF_VARIANT := $(TOP_ECO_VARIANT)
TOP_B0_SIGNOFF_RESULTS := $(TOP_B0_WORK)/results/asap7/mbx_top/$(TOP_B0_SIGNOFF_VARIANT)

top-b0-eco2:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco2-repair
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-route TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-markers TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-finish TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-opens TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)

top-b0-eco2-route top-b0-eco2-markers top-b0-eco2-finish top-b0-eco2-opens: top-b0-eco2-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-eco-$* TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)

top-b0-eco2-repair:
	mkdir -p $(TOP_B0_ECO2_RESULTS)
	rm -f $(TOP_B0_ECO2_RESULTS)/final_route_drc.rpt $(TOP_B0_ECO2_RESULTS)/open_nets.txt
	set -o pipefail; $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO2_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_ODB=$(abspath $(TOP_B0_ECO_RESULTS)/6_final.odb) ECO_SOURCE_SPEF=$(abspath $(TOP_B0_ECO_RESULTS)/6_final.spef) \
	  ECO_SOURCE_DRC=$(abspath $(TOP_B0_ECO_RESULTS)/final_route_drc.rpt) \
	  ECO_RESULTS_DIR=$(abspath $(TOP_B0_ECO2_RESULTS)) ECO_SETUP_MARGIN=10

top-b0-layout: top-b0-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-b0-final

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
TOP_B0_REPORT_ODB  ?= $(TOP_B0_RESULTS)/4_cts.odb
TOP_B0_REPORT_SPEF ?=

top-b0-clock-report:
	for corner in slow fast; do \
	  $(TOP_B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner REPORT_CORNER=$$corner \
	    REPORT_ODB=$(abspath $(TOP_B0_REPORT_ODB)) REPORT_SPEF=$(if $(TOP_B0_REPORT_SPEF),$(abspath $(TOP_B0_REPORT_SPEF))) || exit 1; \
	done

top-b0-place-report:
	mkdir -p $(TOP_B0_WORK)/reports
	set -o pipefail; $(TOP_B0_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_report.tcl run 2>&1 | tee $(TOP_B0_WORK)/reports/place_report.log

top-b0-image:
	openroad -exit -no_splash -python flow/scripts/top_image.py $(TOP_B0_PLACED_ODB) $(TOP_B0_WORK)/mbx_top_b0_place.png

# --------------------------------------------------------------------------
# Pin map of the B0 floorplan
# --------------------------------------------------------------------------
# The A0 pin-map script serves B0 with its strip set to zero, so that every
# north and south port is held 5 um inside this die's own east corner, and
# with the column move negated, so that the slice pins it reads from the B0
# DEF are taken back to their A0 places for the midway rule.
# The flow's rule for the DEF has no prerequisite, so an old DEF is removed
# first to have it written from the current floorplan.
top-b0-pin-map:
	rm -f $(TOP_B0_RESULTS)/2_floorplan.odb.def
	$(TOP_B0_ORFS) 2_floorplan.odb.def
	$(PYTHON) scripts/pin_map.py $(TOP_B0_RESULTS)/2_floorplan.odb.def --lef $(TOP_SLICE_VIEWS)/mbx_slice.lef \
	    --strip 0 --shift -6.0 --out $(TOP_B0_WORK)/pin_map.csv

# --------------------------------------------------------------------------
# Supply feed points of the B0 top
# --------------------------------------------------------------------------
# The bumps keep A0's pitch from the die origin, and each stands over an M9
# strap of the B0 grid, so the file is made from the B0 floorplan.
top-b0-power-sources:
	$(PYTHON) scripts/power_sources.py top $(TOP_B0_RESULTS)/2_floorplan.odb --pitch 50 --pad 16 \
	    --out signoff/mbx_top_b0.power.toml

# --------------------------------------------------------------------------
# Kept pins of B0 against A0
# --------------------------------------------------------------------------
# The final DEFs of the ECO round by default, else of the route. The
# floorplans can be compared with
# PIN_COMPARE_A0=.../2_floorplan.odb.def PIN_COMPARE_B0=.../2_floorplan.odb.def.
PIN_COMPARE_A0 ?= $(firstword $(wildcard $(TOP_SIGNOFF_RESULTS)/6_final.def) $(TOP_RESULTS)/6_final.def)
PIN_COMPARE_B0 ?= $(firstword $(wildcard $(TOP_B0_SIGNOFF_RESULTS)/6_final.def) $(TOP_B0_RESULTS)/6_final.def)

pin-compare:
	$(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_A0) $(PIN_COMPARE_B0)

# A north pin moved by one database unit and two east pins swapped must each
# be refused with its own message, and so must a missing and an unreadable
# input. The kept case must pass.
PIN_COMPARE_CASES := tests/cases/pin_compare
PIN_COMPARE_LOG   := $(TOP_B0_WORK)/pin_compare_bad

pin-compare-bad:
	mkdir -p $(PIN_COMPARE_LOG)
	$(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_CASES)_a0.def $(PIN_COMPARE_CASES)_b0.def
	! $(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_CASES)_a0.def $(PIN_COMPARE_CASES)_moved.def \
	    > $(PIN_COMPARE_LOG)/moved.log
	grep -q "FAIL core3_req_ready: north pin M5 box (391668 314070 391716 314550) in A0, M5 box (391669 314070 391717 314550) in B0" \
	    $(PIN_COMPARE_LOG)/moved.log
	! $(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_CASES)_a0.def $(PIN_COMPARE_CASES)_swapped.def \
	    > $(PIN_COMPARE_LOG)/swapped.log
	grep -q "FAIL east pin order: cfg_in_valid, cfg_in_ready in A0, cfg_in_ready, cfg_in_valid in B0" \
	    $(PIN_COMPARE_LOG)/swapped.log
	! $(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_CASES)_a0.def $(PIN_COMPARE_LOG)/missing.def \
	    > $(PIN_COMPARE_LOG)/missing.log
	grep -q "FAIL cannot read the input: .*missing.def: no such file" $(PIN_COMPARE_LOG)/missing.log
	! $(PYTHON) scripts/pin_compare.py $(PIN_COMPARE_CASES)_a0.def tests/cases/pin_map_off_midway.lef \
	    > $(PIN_COMPARE_LOG)/unreadable.log
	grep -q "FAIL cannot read the input: .*no complete PINS section" $(PIN_COMPARE_LOG)/unreadable.log
