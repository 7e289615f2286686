# ==========================================================================
# flow.mk -- slice partition flow targets
# ==========================================================================

NUM_CORES ?= 4

SLICE_CONFIG       := flow/mbx_slice/config.mk
SLICE_WORK         := build/mbx_slice
SLICE_RESULTS      := $(SLICE_WORK)/results/asap7/mbx_slice/base
SLICE_VIEWS        := $(SLICE_WORK)/views
SLICE_PLACED_ODB   := $(SLICE_RESULTS)/3_place.odb
SLICE_CTS_ODB      := $(SLICE_RESULTS)/4_cts.odb

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final
.PHONY: slice-abstract slice-abstract-placed slice-views-write slice-place-report slice-cts-report slice-image slice-route-image
.PHONY: check-floorplan check-floorplan-bad

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# ORFS tracks SDC_FILE alone, which sources the common constraints, so a
# change there drops the synthesized database to have them read again.
slice-synth:
	if [ constraints/mbx_slice.common.sdc -nt $(SLICE_RESULTS)/1_synth.sdc ]; then \
	  rm -f $(SLICE_RESULTS)/1_synth.odb; \
	fi
	$(SLICE_ORFS) synth

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan

# Global placement, scan chains, the placement checks, port buffers, setup
# repair and detailed placement. This is the CI path.
slice-place: slice-floorplan
	$(SLICE_ORFS) place

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-grt: slice-cts
	$(SLICE_ORFS) grt

slice-route: slice-grt
	$(SLICE_ORFS) route

# The ECO reads the routed and filled database and writes 5_route.odb again,
# which the final steps then read. Its log stands for the stage.
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/mbx_slice/base
SLICE_ECO_LOG := $(SLICE_LOGS)/5_4_eco.log

$(SLICE_ECO_LOG): $(SLICE_RESULTS)/5_3_fillcell.odb flow/scripts/slice_eco.tcl
	rm -f $@
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_run
	mv $(SLICE_LOGS)/5_4_eco_run.log $@

slice-eco: slice-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SLICE_ECO_LOG)

# Density fill, the final report and netlist, and the merged GDS
slice-final: slice-eco
	$(SLICE_ORFS) finish

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The views come from the final database with its
# extracted parasitics and the built tree. slice-abstract-placed writes them
# from the placed database, with the slice's 220 ps share of the insertion
# budget standing in for the tree, so that the top can start early.
SLICE_VIEW_ODB     ?= $(SLICE_RESULTS)/6_final.odb
SLICE_VIEW_SPEF    ?= $(SLICE_RESULTS)/6_final.spef
SLICE_VIEW_LATENCY ?=

slice-abstract: slice-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-views-write

slice-abstract-placed: slice-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-views-write \
	  SLICE_VIEW_ODB=$(SLICE_PLACED_ODB) SLICE_VIEW_SPEF= SLICE_VIEW_LATENCY=220

slice-views-write:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(SLICE_VIEW_ODB) VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) \
	    VIEW_SPEF=$(if $(SLICE_VIEW_SPEF),$(CURDIR)/$(SLICE_VIEW_SPEF)) \
	    VIEW_CLOCK_LATENCY=$(SLICE_VIEW_LATENCY) || exit 1; \
	done

# --------------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------------

# Timing against the flow constraints, the link and command ends, and a
# global route for the congestion figures. After the tree the clocks are
# propagated and its insertion and skew are reported too.
SLICE_REPORT_ODB ?= $(CURDIR)/$(SLICE_PLACED_ODB)
SLICE_REPORT_SDC ?= $(CURDIR)/constraints/mbx_slice.flow.sdc
SLICE_REPORT_DIR ?= $(CURDIR)/$(SLICE_WORK)/place_report

slice-place-report:
	mkdir -p $(SLICE_REPORT_DIR)
	set -o pipefail; $(SLICE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_ODB=$(SLICE_REPORT_ODB) REPORT_SDC=$(SLICE_REPORT_SDC) REPORT_DIR=$(SLICE_REPORT_DIR) \
	  REPORT_ROUTE=1 | tee $(SLICE_REPORT_DIR)/place_report.log

SLICE_CTS_REPORT_DIR ?= $(CURDIR)/$(SLICE_WORK)/cts_report

slice-cts-report:
	mkdir -p $(SLICE_CTS_REPORT_DIR)
	set -o pipefail; $(SLICE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_report.tcl RUN_LOG_NAME_STEM=cts_report \
	  REPORT_ODB=$(CURDIR)/$(SLICE_CTS_ODB) REPORT_SDC=$(SLICE_REPORT_SDC) REPORT_DIR=$(SLICE_CTS_REPORT_DIR) \
	  REPORT_PROPAGATED=1 REPORT_ROUTE=1 | tee $(SLICE_CTS_REPORT_DIR)/cts_report.log

# --------------------------------------------------------------------------
# Run record picture
# --------------------------------------------------------------------------

slice-image:
	openroad -exit -no_splash -python flow/scripts/slice_image.py $(SLICE_PLACED_ODB) runs/mbx_slice_place.png

slice-route-image:
	openroad -exit -no_splash -python flow/scripts/slice_image.py $(SLICE_RESULTS)/6_final.odb runs/mbx_slice_route.png

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------

# Run on the placed database that slice-place leaves. A missing database
# fails the check.
check-floorplan:
	openroad -exit -no_splash -python scripts/check_floorplan.py $(SLICE_PLACED_ODB) $(SLICE_CONFIG)

# The planted case must fail, and on each of its faults: a bank turned
# outward, a macro without halo, a core-port pin on the south edge, a pin
# and the routing limit on M7, a plain flop, an oversized outline, a scan
# flop left off the chains and a wired spare flop left off them. Its unused
# spare flop and tie cell are counted apart and fail nothing.
SLICE_BAD_CASE := tests/cases/slice_bad_floorplan

check-floorplan-bad:
	mkdir -p $(SLICE_WORK)
	set -o pipefail; ! openroad -exit -no_splash -python scripts/check_floorplan.py \
	  $(SLICE_BAD_CASE)/slice.def $(SLICE_BAD_CASE)/config.mk | tee $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "g_bank.*3.*not facing the centre" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "u_masks.* has no halo" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "pin rsp_valid is on the south edge" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "pin xupd_valid is on M7" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "MAX_ROUTING_LAYER is M7" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "is not a scan flop" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "outline is oversized" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "cmd_arg_q.*is on no chain" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "spare_c01_r0_sdfhx1_0 is on no chain" $(SLICE_WORK)/check_floorplan_bad.log
	grep -q "unused spare cells: 2, of which 1 flops" $(SLICE_WORK)/check_floorplan_bad.log
