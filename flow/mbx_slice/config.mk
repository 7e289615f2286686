# ==========================================================================
# config.mk -- ORFS settings of the slice partition
# ==========================================================================

MBX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_SCRIPTS := $(MBX_ROOT)/flow/scripts

export DESIGN_NAME     = mbx_slice
export DESIGN_NICKNAME = mbx_slice
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------------------

# RVT comes first, so it gives the flops and the logic.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

SLICE_MACROS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The platform assigns DONT_USE_CELLS after this file, hence the override.
# DFFHQx4 has no scan twin. Yosys steps also bar the scan flops and the LVT
# and SLVT cells, which are left to timing repair.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ifneq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
override DONT_USE_CELLS = $(SLICE_DONT_USE) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL
else
override DONT_USE_CELLS = $(SLICE_DONT_USE)
endif
export DONT_USE_CELLS

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The slice's own files, as the design description lists them, so that a
# change to the top's RTL does not synthesize the slice again.
SLICE_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
               $(MBX_ROOT)/designs/mbx_slice.json)

export VERILOG_FILES           = $(addprefix $(MBX_ROOT)/,$(SLICE_RTL))
export VERILOG_TOP_PARAMS      = LOCAL_LINES 128
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE                = $(MBX_ROOT)/constraints/mbx_slice.flow.sdc

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# After the scan swap the first synthesis came to 3,117 um2 of cells and taps
# and 3,521 um2 of macros. A core of 418 rows (112.86 um) inside a 113.40 um
# outline holds them at 52%.
export DIE_AREA  = 0 0 113.40 113.40
export CORE_AREA = 0.27 0.27 113.13 113.13

export POST_FLOORPLAN_TCL  = $(SLICE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_SCRIPTS)/slice_macros.tcl
export PDN_TCL             = $(SLICE_SCRIPTS)/slice_pdn.tcl
export POST_PDN_TCL        = $(SLICE_SCRIPTS)/slice_pins.tcl

export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MAX_ROUTING_LAYER = M6

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_SCRIPTS)/slice_global_place.tcl
export POST_RESIZE_TCL       = $(SLICE_SCRIPTS)/slice_place_repair.tcl

# Spare cells
# A 4 x 4 grid of 28 um over the core, 16 clusters of 12 cells and two tie
# cells. The routed slice had 38 um2 left under its 55% in release 1.0, so
# the spares are held to 28 um2 and leave about 10 um2 for repair.
export SPARE_PITCH          = 28 28
export SPARE_CLUSTER        = INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1
export SPARE_CLEARANCE      = 3
export SPARE_EDGE_CLEARANCE = 3
export SPARE_AREA_LIMIT     = 28
export CHECK_SDC_FILES       = $(MBX_ROOT)/constraints/mbx_slice.flow.sdc \
                               $(MBX_ROOT)/constraints/mbx_slice.func.sdc \
                               $(MBX_ROOT)/constraints/mbx_slice.shift.sdc

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# The slice tree has 220 ps of insertion at SS with the derate, so it is
# built from LVT buffers up to BUFx12f. The clock gates drive their flops
# directly (slice_cts.tcl), and the builder takes the gates as macro sinks.
# Each BUFx12f at that level drives 8 gate clock pins (2.1 fF each) within
# 25 um instead of 4 within 92 um. Dummy loads are left out, since they
# took 67 um2 in run mbx_slice_cts_4.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(SLICE_SCRIPTS)/slice_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_SCRIPTS)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# Hold is repaired to 6 ps beyond the 10 ps uncertainty, the amount by
# which hold inside a slice reads worse in flat timing of the block. A
# margin of 20 ps put buffers on four scan links in five (run mbx_slice_cts_1).
export HOLD_SLACK_MARGIN      = 6
export SKIP_REPORT_METRICS   ?= 0
