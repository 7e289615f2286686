# ==========================================================================
# config.mk -- ORFS settings of the mbx_top level
# ==========================================================================

MBX_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_SCRIPTS := $(MBX_ROOT)/flow/scripts

export DESIGN_NAME     = mbx_top
export DESIGN_NICKNAME = mbx_top
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Libraries, corners and slice views
# --------------------------------------------------------------------------

# RVT comes first, so it gives the flops and the logic. The synthesis target
# bars LVT and SLVT from mapping, which leaves them to repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The slice flow writes its abstract into build/mbx_slice/views once the
# slice is placed. Until all three views exist, the top uses the provisional
# abstract made from the slice's planned outline and pin plan.
SLICE_VIEWS := $(MBX_ROOT)/build/mbx_slice/views
SLICE_VIEW_FILES := mbx_slice.lef mbx_slice_slow.lib mbx_slice_fast.lib
ifneq ($(words $(wildcard $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES)))),3)
  SLICE_VIEWS := $(MBX_ROOT)/build/mbx_top/provisional
endif
export SLICE_VIEWS

# Synthesis parses the slice's RTL too, so the slice's macros are read as
# black boxes. The top places no macro of its own.
SLICE_MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32

export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mbx_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mbx_slice_slow.lib \
                         $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_layer_rc.tcl

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mbx_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/mbx_slice_fast.lib

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The slice is a hardened partition, so its Liberty view stands in for its
# RTL. Reading mbx_slice.sv as well would give the instances the module's
# local parameters, which the Liberty black box does not have.
export VERILOG_FILES          ?= $(filter-out %/mbx_slice.sv,$(sort $(wildcard $(MBX_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = mbx_slice
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE                = $(MBX_ROOT)/constraints/mbx_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1250

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The floorplan script derives the die from the slice outline (two rows of
# four 113.40 um slices, 10.008 um channels, a 75.87 um band, margins of
# 6 um west, 16 um east and 5.94 um north and south) and sets it again. This
# outline is the result, so that the first floorplan starts from it.
export DIE_AREA  = 0 0 505.624 314.55
export CORE_AREA = 0 0 505.624 314.55

export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_SCRIPTS)/top_pins.tcl
export PDN_TCL            = $(TOP_SCRIPTS)/top_pdn.tcl

# The floorplan script builds rows only where top cells may go, so the
# tap step has no rows to cut beside the slices.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The crossbars, nearly all of the top's cells, are held to the middle third
# of the band, where they fill about 40% of the rows before repair.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Buffers that timing-driven placement inserts join no region, so the placer
# spread them over the empty band, up to 150 um from the crossbars they
# served. Its resizing is only used to weight the nets, and the buffering is
# left to the repair after placement.
export GPL_KEEP_OVERFLOW      = 0

export POST_RESIZE_TCL        = $(TOP_SCRIPTS)/top_place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_SCRIPTS)/top_region_release.tcl
