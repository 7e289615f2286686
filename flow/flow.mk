# ==========================================================================
# flow.mk -- slice partition flow targets
# ==========================================================================

NUM_CORES ?= 4

SLICE_CONFIG     := flow/mbx_slice/config.mk
SLICE_WORK       := build/mbx_slice
SLICE_RESULTS    := $(SLICE_WORK)/results/asap7/mbx_slice/base
SLICE_VIEWS      := $(SLICE_WORK)/views
SLICE_PLACED_ODB := $(SLICE_RESULTS)/3_place.odb

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
.PHONY: slice-check-floorplan slice-check-floorplan-bad slice-image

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

slice-place: slice-floorplan
	$(SLICE_ORFS) place

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
slice-abstract: slice-place
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(SLICE_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(SLICE_PLACED_ODB) VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) \
	    || exit 1; \
	done

# --------------------------------------------------------------------------
# Run record picture
# --------------------------------------------------------------------------

slice-image:
	openroad -exit -no_splash -python flow/scripts/slice_image.py $(SLICE_PLACED_ODB) runs/mbx_slice_place.png

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------

slice-check-floorplan: slice-place
	openroad -exit -no_splash -python scripts/check_floorplan.py $(SLICE_PLACED_ODB) $(SLICE_CONFIG)

# The planted case must fail, and on each of its faults: a bank turned
# outward, a macro without halo, a core-port pin on the south edge, a pin
# and the routing limit on M7, a plain flop and an oversized outline.
SLICE_BAD_CASE := tests/cases/slice_bad_floorplan

slice-check-floorplan-bad:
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
