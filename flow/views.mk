# ==========================================================================
# views.mk -- hand-off views of the slice and both tops
# ==========================================================================

VIEWS_DIR     ?= build/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_SCRIPT  := $(CURDIR)/flow/scripts/top_views.tcl

.PHONY: views views-slice views-top views-top-b0

views: views-slice
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-top views-pins-a0
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-top-b0 views-pins-b0

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

# Each level is read from its final results folder. A top's judged ECO
# round holds its final files once that stage has run, so it is taken when
# it exists. Either can be named, for example VIEWS_TOP_VARIANT=base, or a
# whole folder given by VIEWS_TOP_SOURCE.
VIEWS_SLICE_SOURCE ?= $(SLICE_RESULTS)

VIEWS_TOP_WORK     ?= $(TOP_WORK)
VIEWS_TOP_VARIANT  ?= $(if $(wildcard $(VIEWS_TOP_WORK)/results/asap7/mbx_top/$(TOP_SIGNOFF_VARIANT)/6_final.odb),$(TOP_SIGNOFF_VARIANT),base)
VIEWS_TOP_SOURCE   ?= $(VIEWS_TOP_WORK)/results/asap7/mbx_top/$(VIEWS_TOP_VARIANT)

VIEWS_B0_CONFIG    ?= flow/mbx_top_b0/config.mk
VIEWS_B0_WORK      ?= build/mbx_top_b0
VIEWS_B0_VARIANT   ?= $(if $(wildcard $(VIEWS_B0_WORK)/results/asap7/mbx_top/$(TOP_B0_SIGNOFF_VARIANT)/6_final.odb),$(TOP_B0_SIGNOFF_VARIANT),base)
VIEWS_B0_SOURCE    ?= $(VIEWS_B0_WORK)/results/asap7/mbx_top/$(VIEWS_B0_VARIANT)

# The slice's own view target prefixes its paths with the checkout.
views_relative = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))

# A missing source fails the target before any session starts.
define views_need
@for file in $(addprefix $(1)/,6_final.odb 6_final.gds 6_final.v); do \
  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
done
endef

# --------------------------------------------------------------------------
# Slice
# --------------------------------------------------------------------------

VIEWS_SLICE      := $(VIEWS_DIR)/mbx_slice
VIEWS_SLICE_WORK := $(VIEWS_DIR)/work/mbx_slice
VIEWS_SLICE_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                      fakeram_256x64.lib fakeram7_128x64.lib fakeram7_256x32.lib)

VIEWS_SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
                   WORK_HOME=$(abspath $(VIEWS_SLICE_WORK)) NUM_CORES=$(NUM_CORES) \
                   RUN_SCRIPT=$(VIEWS_SCRIPT) VIEW_LEVEL=mbx_slice VIEW_DIR=$(abspath $(VIEWS_SLICE)) \
                   VIEW_ODB=$(abspath $(VIEWS_SLICE_SOURCE))/6_final.odb VIEW_LIBS="$(VIEWS_SLICE_LIBS)" \
                   VIEW_TARGET=views-slice VIEW_SOURCE=$(call views_relative,$(VIEWS_SLICE_SOURCE))/6_final.odb

# Each corner is extracted in a session of its own. The slice's view target
# reads one SPEF for all three corners, so it is run once per corner into a
# folder of its own, and only that corner's model and the abstract are kept.
views-slice:
	$(call views_need,$(VIEWS_SLICE_SOURCE))
	rm -rf $(VIEWS_SLICE) $(VIEWS_SLICE_WORK)
	mkdir -p $(VIEWS_SLICE)
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_SLICE_ORFS) run RUN_LOG_NAME_STEM=views_spef_$$corner VIEW_CORNER=$$corner \
	    VIEW_STEPS="$$( [ $$corner = slow ] && echo pins ) spef" || exit 1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-views-write \
	    SLICE_WORK=$(VIEWS_SLICE_WORK)/$$corner SLICE_VIEWS=$(VIEWS_SLICE_WORK)/$$corner/views \
	    SLICE_VIEW_ODB=$(call views_relative,$(VIEWS_SLICE_SOURCE))/6_final.odb \
	    SLICE_VIEW_SPEF=$(call views_relative,$(VIEWS_SLICE))/mbx_slice_$$corner.spef || exit 1; \
	  cp $(VIEWS_SLICE_WORK)/$$corner/views/mbx_slice_$$corner.lib $(VIEWS_SLICE)/ || exit 1; \
	done
	cp $(VIEWS_SLICE_WORK)/slow/views/mbx_slice.lef $(VIEWS_SLICE)/
	for mode in $(VIEWS_MODES); do \
	  $(VIEWS_SLICE_ORFS) run RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_CORNER=slow VIEW_STEPS=sdc \
	    VIEW_MODE=$$mode VIEW_SDC=constraints/mbx_slice.$$mode.sdc \
	    VIEW_SPEF=$(abspath $(VIEWS_SLICE))/mbx_slice_slow.spef || exit 1; \
	done
	cp $(VIEWS_SLICE_SOURCE)/6_final.gds $(VIEWS_SLICE)/mbx_slice.gds
	cp $(VIEWS_SLICE_SOURCE)/6_final.v $(VIEWS_SLICE)/mbx_slice.v
	ls -l $(VIEWS_SLICE)

# --------------------------------------------------------------------------
# Tops
# --------------------------------------------------------------------------

# The slice instances are timed by the slice's own models of each corner,
# so the slice's views must be written first.
VIEWS_SLICE_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/mbx_slice_$(corner).lib)

# $(1) level and folder name, $(2) source folder, $(3) target, $(4) flow settings
define views_top
$(call views_need,$(2))
@for file in $(VIEWS_SLICE_MODELS); do \
  test -f $$file || { echo "views: $$file is missing, run make views-slice first"; exit 1; }; \
done
rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_DIR)/work/$(1)
mkdir -p $(VIEWS_DIR)/$(1)
for corner in $(VIEWS_CORNERS); do \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(4) \
    WORK_HOME=$(abspath $(VIEWS_DIR)/work/$(1)) NUM_CORES=$(NUM_CORES) run \
    RUN_SCRIPT=$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_$$corner \
    VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEWS_DIR)/$(1)) \
    VIEW_STEPS="$$( [ $$corner = slow ] && echo lef pins ) spef model" \
    VIEW_ODB=$(abspath $(2))/6_final.odb VIEW_LIBS=$(abspath $(VIEWS_SLICE))/mbx_slice_$$corner.lib \
    VIEW_TARGET=$(3) VIEW_SOURCE=$(call views_relative,$(2))/6_final.odb || exit 1; \
done
for mode in $(VIEWS_MODES); do \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(4) \
    WORK_HOME=$(abspath $(VIEWS_DIR)/work/$(1)) NUM_CORES=$(NUM_CORES) run \
    RUN_SCRIPT=$(VIEWS_SCRIPT) RUN_LOG_NAME_STEM=views_sdc_$$mode \
    VIEW_LEVEL=$(1) VIEW_CORNER=slow VIEW_DIR=$(abspath $(VIEWS_DIR)/$(1)) VIEW_STEPS=sdc \
    VIEW_MODE=$$mode VIEW_SDC=constraints/mbx_top.$$mode.sdc VIEW_SPEF=$(abspath $(VIEWS_DIR)/$(1))/mbx_top_slow.spef \
    VIEW_ODB=$(abspath $(2))/6_final.odb VIEW_LIBS=$(abspath $(VIEWS_SLICE))/mbx_slice_slow.lib || exit 1; \
done
cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/mbx_top.gds
cp $(2)/6_final.v $(VIEWS_DIR)/$(1)/mbx_top.v
ls -l $(VIEWS_DIR)/$(1)
endef

views-top:
	$(call views_top,mbx_top,$(VIEWS_TOP_SOURCE),views-top,$(TOP_CONFIG))

views-top-b0:
	$(call views_top,mbx_top_b0,$(VIEWS_B0_SOURCE),views-top-b0,$(VIEWS_B0_CONFIG))

# --------------------------------------------------------------------------
# Pin maps kept in the repository
# --------------------------------------------------------------------------

# Each revision's pin map is committed, copied from its views with a banner.
VIEWS_RULE := ==========================================================================

# $(1) level, $(2) file under doc, $(3) revision
define views_pin_doc
test -f $(VIEWS_DIR)/$(1)/mbx_top_pins.csv
{ echo "# $(VIEWS_RULE)"; \
  echo "# $(2) -- $(3) pin map of mbx_top"; \
  echo "# $(VIEWS_RULE)"; \
  echo "# Copied by make $@ from $(VIEWS_DIR)/$(1)/mbx_top_pins.csv. Do not edit."; \
  cat $(VIEWS_DIR)/$(1)/mbx_top_pins.csv; } > doc/$(2)
endef

.PHONY: views-pins-a0 views-pins-b0

views-pins-a0:
	$(call views_pin_doc,mbx_top,pins_a0.csv,A0)

views-pins-b0:
	$(call views_pin_doc,mbx_top_b0,pins_b0.csv,B0)
