# ==========================================================================
# top.mk -- flow targets of the mbx_top level
# ==========================================================================

TOP_CONFIG    := flow/mbx_top/config.mk
TOP_WORK      := build/mbx_top
TOP_RESULTS   := $(TOP_WORK)/results/asap7/mbx_top/base
TOP_CORES     ?= $(or $(NUM_CORES),4)

TOP_SYNTH_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is set on make's command
# line. DFFHQx4 has no scan twin. Synthesis also bars LVT and SLVT, which
# are left to repair.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: top-views top-synth top-floorplan top-place top-place-report \
        top-band-check top-pin-map top-pin-map-bad top-image

# --------------------------------------------------------------------------
# Provisional slice abstract, until the slice flow writes its own views
# --------------------------------------------------------------------------
top-views:
	$(PYTHON) flow/scripts/top_slice_views.py --out $(TOP_WORK)/provisional

# --------------------------------------------------------------------------
# Flow stages
# --------------------------------------------------------------------------
top-synth: top-views
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" synth
	@grep -A40 "Printing statistics" $(TOP_WORK)/reports/asap7/mbx_top/base/synth_stat.txt | grep -i "cells" | head -3

top-floorplan: top-synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" floorplan
	$(MAKE) top-pin-map

top-place: top-floorplan
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" place
	$(MAKE) top-place-report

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
	IMAGE_FILE=$(CURDIR)/$(TOP_WORK)/mbx_top_place.png \
	    $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_image.tcl run

# --------------------------------------------------------------------------
# A0 pin map and the B0 outline check (rule R4)
# --------------------------------------------------------------------------
top-pin-map:
	$(TOP_ORFS) 2_floorplan.odb.def
	$(PYTHON) scripts/pin_map.py $(TOP_RESULTS)/2_floorplan.odb.def --out $(TOP_WORK)/pin_map.csv

# A port 3 um from the B0 east corner must be refused.
top-pin-map-bad:
	mkdir -p $(TOP_WORK)
	! $(PYTHON) scripts/pin_map.py tests/cases/pin_map_outside_b0.def --out $(TOP_WORK)/pin_map_bad.csv
