# ==========================================================================
# top.mk -- flow targets of the mbx_top level
# ==========================================================================

TOP_CONFIG    := flow/mbx_top/config.mk
TOP_WORK      := build/mbx_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/mbx_top/base
TOP_CORES     ?= $(or $(NUM_CORES),4)

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb

# The slice's own views once all three exist, else the provisional abstract,
# as in the top's flow settings
TOP_SLICE_VIEW_FILES := $(addprefix build/mbx_slice/views/,mbx_slice.lef mbx_slice_slow.lib mbx_slice_fast.lib)
TOP_SLICE_VIEWS := $(if $(filter 3,$(words $(wildcard $(TOP_SLICE_VIEW_FILES)))),build/mbx_slice/views,$(TOP_WORK)/provisional)

# The platform overwrites DONT_USE_CELLS, so it is set on make's command
# line. DFFHQx4 has no scan twin. Synthesis also bars the scan flops, which
# the floorplan swaps in, and LVT and SLVT, which are left to repair.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: top-views top-synth top-early top-floorplan top-place top-place-report \
        top-band-check top-pin-map top-pin-map-bad top-image \
        top-cts top-grt top-route top-final top-eco top-eco-repair top-eco-route top-eco-markers top-eco-finish top-eco-opens top-eco2 top-eco2-repair top-eco2-route top-eco2-markers top-eco2-finish top-eco2-opens top-layout top-clock-report top-route-image \
        top-supply-pins-copy top-spare-trial top-spare-trial-signoff

# --------------------------------------------------------------------------
# Provisional slice abstract, until the slice flow writes its own views
# --------------------------------------------------------------------------
top-views:
	$(PYTHON) flow/scripts/top_slice_views.py --out $(TOP_WORK)/provisional

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
# The last cell count of the statistics includes every submodule. The eight
# slices are black boxes in it, so the top's own logic is that count less 8.
top-synth: top-views
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth
	@awk '$$NF == "cells" { total = $$1 } END { print "top cells, own logic:", total - 8 }' \
	    $(TOP_WORK)/reports/asap7/mbx_top/base/synth_stat.txt

# Constraints and exceptions of the synthesized top, timed through the slice views
top-early: top-synth
	signoff run signoff/mbx_top.toml --early $(TOP_SYNTH_NETLIST) -D slice_views=$(TOP_SLICE_VIEWS) \
	    --out build/top_early -j $(TOP_CORES)

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-pin-map

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-place-report

# Each stage after placement restarts from the database of the stage before
# it, so that a change to one stage, or new slice views, reruns only that
# stage and the ones after it.
top-cts:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts

top-grt:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-grt

top-route:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds

# A timing repair round on the routed top, as a script on the final
# database. It writes the fill stage of its own flow variant, whose final
# report and GDS steps then make that variant's 6_final files.
TOP_ECO_VARIANT := eco
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/mbx_top/$(TOP_ECO_VARIANT)

top-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-repair
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-markers
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-finish
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-opens

top-eco-repair:
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $(TOP_ECO_RESULTS)/final_route_drc.rpt $(TOP_ECO_RESULTS)/open_nets.txt
	set -o pipefail; $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_ODB=$(abspath $(TOP_RESULTS)/6_final.odb) ECO_SOURCE_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) \
	  ECO_SOURCE_DRC=$(abspath $(TOP_WORK)/reports/asap7/mbx_top/base/5_route_drc.rpt) \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS)) ECO_SETUP_MARGIN=5

# Detailed route of the repaired nets, in a process of its own
top-eco-route:
	set -o pipefail; $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_droute.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS))

# Nets that the ECO route left marked are routed again on the ECO database.
top-eco-markers:
	set -o pipefail; $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_markers.tcl RUN_LOG_NAME_STEM=eco_markers \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS))

top-eco-finish:
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

# The router does not report a net left open. The final report's SPEF shows
# one as a driver with partly annotated loads, and such nets are routed
# again once, after which none may be left.
TOP_ECO_OPENS = $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO_VARIANT) run \
                RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_opens.tcl RUN_LOG_NAME_STEM=eco_opens \
                ECO_RESULTS_DIR=$(abspath $(TOP_ECO_RESULTS))

top-eco-opens:
	set -o pipefail; $(TOP_ECO_OPENS)
	if [ -s $(TOP_ECO_RESULTS)/open_nets.txt ]; then \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-markers TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) && \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-finish TOP_ECO_VARIANT=$(TOP_ECO_VARIANT) && \
	  $(TOP_ECO_OPENS) && \
	  if [ -s $(TOP_ECO_RESULTS)/open_nets.txt ]; then \
	    echo "ECO opens: still open after a second route:"; cat $(TOP_ECO_RESULTS)/open_nets.txt; exit 1; \
	  fi; \
	fi

# A second round of the same repair on the first round's final database,
# on its own extraction, into a variant of its own. Routing the repaired
# nets moves the slack by up to 12 ps (run mbx_top_eco_2). A0's first round
# of the mended RTL ended at -3.0 ps of setup slack (run mbx_top_eco_10),
# so A0 is built and judged through round 2.
TOP_ECO2_VARIANT := eco2
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/mbx_top/$(TOP_ECO2_VARIANT)

# The variant that sign-off, the own checks, the views and the pin
# comparison read
TOP_SIGNOFF_VARIANT := $(TOP_ECO2_VARIANT)
TOP_SIGNOFF_RESULTS := $(TOP_WORK)/results/asap7/mbx_top/$(TOP_SIGNOFF_VARIANT)

top-eco2:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco2-repair
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-route TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-markers TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-finish TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-opens TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)

top-eco2-route top-eco2-markers top-eco2-finish top-eco2-opens: top-eco2-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-$* TOP_ECO_VARIANT=$(TOP_ECO2_VARIANT)

top-eco2-repair:
	mkdir -p $(TOP_ECO2_RESULTS)
	rm -f $(TOP_ECO2_RESULTS)/final_route_drc.rpt $(TOP_ECO2_RESULTS)/open_nets.txt
	set -o pipefail; $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_ECO2_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) ECO_SOURCE_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) \
	  ECO_SOURCE_DRC=$(abspath $(TOP_ECO_RESULTS)/final_route_drc.rpt) \
	  ECO_RESULTS_DIR=$(abspath $(TOP_ECO2_RESULTS)) ECO_SETUP_MARGIN=10

# A trial metal-only change on a copy of the first ECO round's final
# database: one net through a pair of spare inverters, routed with the
# trunk held, in a flow variant of its own. Its sign-off run keeps the base
# layers frozen against the ECO round's database (top-spare-trial-signoff).
TOP_TRIAL_VARIANT := spare_trial
TOP_TRIAL_RESULTS := $(TOP_WORK)/results/asap7/mbx_top/$(TOP_TRIAL_VARIANT)

top-spare-trial:
	rm -rf $(TOP_TRIAL_RESULTS)
	mkdir -p $(TOP_TRIAL_RESULTS)
	set -o pipefail; $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_TRIAL_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial TRIAL_RADIUS=15 \
	  ECO_SOURCE_ODB=$(abspath $(TOP_ECO_RESULTS)/6_final.odb) ECO_SOURCE_SPEF=$(abspath $(TOP_ECO_RESULTS)/6_final.spef) \
	  ECO_RESULTS_DIR=$(abspath $(TOP_TRIAL_RESULTS))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-route TOP_ECO_VARIANT=$(TOP_TRIAL_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-markers TOP_ECO_VARIANT=$(TOP_TRIAL_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-finish TOP_ECO_VARIANT=$(TOP_TRIAL_VARIANT)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-opens TOP_ECO_VARIANT=$(TOP_TRIAL_VARIANT)

top-spare-trial-signoff:
	signoff run signoff/mbx_top_spare_trial.toml -D eco_variant=$(TOP_TRIAL_VARIANT) -j $(TOP_CORES) \
	  --out build/signoff/mbx_top_spare_trial

# The supply pins of top_supply_pins.tcl, which the grid step makes, on a
# copy of the first ECO round's final database, in a flow variant of its own
# with its DEF and GDS, so that the sign-off command can judge them on a
# signed-off database (-D eco_variant=pins).
TOP_PINS_VARIANT := pins
TOP_PINS_RESULTS := $(TOP_WORK)/results/asap7/mbx_top/$(TOP_PINS_VARIANT)

top-supply-pins-copy:
	rm -rf $(TOP_PINS_RESULTS)
	mkdir -p $(TOP_PINS_RESULTS) $(TOP_WORK)/logs/asap7/mbx_top/$(TOP_PINS_VARIANT) \
	    $(TOP_WORK)/reports/asap7/mbx_top/$(TOP_PINS_VARIANT)
	PINS_SOURCE_ODB=$(TOP_ECO_RESULTS)/6_final.odb PINS_OUT_DIR=$(TOP_PINS_RESULTS) \
	    openroad -exit -no_init -no_splash flow/scripts/top_supply_pins_copy.tcl
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FLOW_VARIANT=$(TOP_PINS_VARIANT) do-gds

# The whole top from synthesis to GDS
top-layout: top-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-final

# --------------------------------------------------------------------------
# Clock insertion and skew, one corner a session
# --------------------------------------------------------------------------
# On the tree's database by default. With a SPEF (the final report's), the
# routed database is timed on extracted parasitics.
TOP_REPORT_ODB  ?= $(TOP_RESULTS)/4_cts.odb
TOP_REPORT_SPEF ?=

top-clock-report:
	for corner in slow fast; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner REPORT_CORNER=$$corner \
	    REPORT_ODB=$(abspath $(TOP_REPORT_ODB)) REPORT_SPEF=$(if $(TOP_REPORT_SPEF),$(abspath $(TOP_REPORT_SPEF))) || exit 1; \
	done

# --------------------------------------------------------------------------
# Placed timing, link paths and band crossing at SS
# --------------------------------------------------------------------------
top-place-report:
	mkdir -p $(TOP_WORK)/reports
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_report.tcl run 2>&1 | tee $(TOP_WORK)/reports/place_report.log

# Global route of the placed top, and the wires across the band centre line
top-band-check:
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_band_check.tcl RUN_LOG_NAME_STEM=band_check run

# A small picture of the placed top for the run records
top-image:
	openroad -exit -no_splash -python flow/scripts/top_image.py $(TOP_PLACED_ODB) runs/mbx_top_place.png

# The judged ECO round's database when one exists
TOP_IMAGE_ODB ?= $(firstword $(wildcard $(TOP_SIGNOFF_RESULTS)/6_final.odb) $(TOP_RESULTS)/6_final.odb)

top-route-image:
	openroad -exit -no_splash -python flow/scripts/top_image.py $(TOP_IMAGE_ODB) runs/mbx_top_route.png

# --------------------------------------------------------------------------
# A0 pin map and the B0 outline check (rule R4)
# --------------------------------------------------------------------------
top-pin-map:
	$(TOP_ORFS) 2_floorplan.odb.def
	$(PYTHON) scripts/pin_map.py $(TOP_RESULTS)/2_floorplan.odb.def --lef $(TOP_SLICE_VIEWS)/mbx_slice.lef \
	    --out $(TOP_WORK)/pin_map.csv

# A port 3 um from the B0 east corner, and a port 3 um from its slice pin in
# A0 and 15 um in B0, must each be refused.
top-pin-map-bad:
	mkdir -p $(TOP_WORK)
	! $(PYTHON) scripts/pin_map.py tests/cases/pin_map_outside_b0.def --out $(TOP_WORK)/pin_map_bad.csv \
	    > $(TOP_WORK)/pin_map_bad.log
	grep -q "core3_wake_slot.6.: north port at x = 473.292" $(TOP_WORK)/pin_map_bad.log
	! $(PYTHON) scripts/pin_map.py tests/cases/pin_map_off_midway.def --lef tests/cases/pin_map_off_midway.lef \
	    --out $(TOP_WORK)/pin_map_midway.csv > $(TOP_WORK)/pin_map_midway.log
	grep -q "core3_req_ready: port at x = 394.296 um.*jog 15.000 um" $(TOP_WORK)/pin_map_midway.log
	! grep -q "core3_req_valid" $(TOP_WORK)/pin_map_midway.log
