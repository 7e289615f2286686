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
# After the grid is built, its M9 straps become the supply pins.
export POST_PDN_TCL       = $(TOP_SCRIPTS)/top_supply_pins.tcl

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

# The top's flops are stitched into the chains by location once global
# placement has put them, ahead of the repair that buffers the new wires.
# The spare clusters follow, so that they stay off the chains.
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/top_global_place.tcl

# Spare cells
# The grid covers the band: 16 columns of 30.6 um and 3 rows of 25.3 um,
# so that every band cell has a cluster within 20 um. The crossbars' region
# takes the small cluster, because its wiring sets the detailed-route time.
# The middle row keeps 4 um off the trunk's centre line and H-tree columns.
SPARE_FULL  = INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1 SDFHx1
SPARE_SMALL = INVx2 NAND2x1 NOR2x1 AOI22x1 AO22x1 SDFHx1
export SPARE_PITCH           = 30 25.3
export SPARE_CLUSTER         = $(SPARE_FULL)
export SPARE_SMALL_CLUSTER   = $(SPARE_SMALL)
export SPARE_SMALL_REGION    = crossbars
export SPARE_CLEARANCE       = 3
export SPARE_EDGE_CLEARANCE  = 3
export SPARE_TRUNK_CLEARANCE = 4
export SPARE_AREA_LIMIT      = 100

export POST_RESIZE_TCL        = $(TOP_SCRIPTS)/top_place_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_SCRIPTS)/top_region_release.tcl

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# top_cts.tcl builds the core_clk trunk and H-tree to the slice clock pins
# and splits the clock gates, so the builder is given only the tap of the
# top's registers and cfg_clk, whose tree stays at the band's east end.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                                -macro_clustering_size 8 -macro_clustering_max_diameter 25 \
                                -buf_list {$(CTS_BUF_LIST)} -clk_nets {clk_top_tap_out cfg_clk}
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# Mean insertion of the slice's own tree from its clock pin at SS, to which
# the top's registers are delayed (routed slice, without a port driver).
export TOP_SLICE_INSERTION   ?= 177

# Centre of the slice's sink span from its clock pin at SS: data macro
# clock pins from 131 ps, flops to 204 ps (flat check on the routed slice
# of run mbx_slice_signoff_6). The routed top's span is centred on it.
export TOP_SLICE_CENTRE      ?= 167

# A routed leaf whose first register comes more than this (ps, SS) before
# the mean of the top's registers is delayed in the ECO round. Half the
# skew limit, since the top's span is centred on the slices' span.
export TOP_LEAF_LEAD         ?= 50

# Repair margins of the tree, global route and ECO stages. Routed wire in
# the crossbar's band read up to 45 ps slower than its global route
# (runs mbx_top_route_2 and mbx_top_signoff_1), so setup is repaired with
# 20 ps in hand. Hold keeps 10 ps, since flat timing reads hold inside a
# slice a few ps worse than the slice's view does.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10

# Slew is repaired to 75% of the limit after placement and after global
# route. Routed wire read up to 451 ps on crossbar nets that had met 320 ps
# at global route (3,393 pins over, run mbx_top_route_3).
export SLEW_MARGIN            = 25

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals and the clock route on M2 to M7 (the clock from M4), and M8 and M9
# carry only the grid.
export MIN_CLK_ROUTING_LAYER  = M4

# The router reaches a handful of markers by its tenth pass at this size and
# then spends a minute and a half a pass on them without progress (run
# mbx_top_route_3). It stops after 15 passes, and the ECO stage routes the
# nets that still carry markers again.
export DETAILED_ROUTE_END_ITERATION ?= 15

# Pin access is computed in the repair step, before the trunk is held, and
# the ECO routes read it. A router that computes it beside the held trunk
# stopped writing it back on B0 (DRT-0300, run mbx_top_b0_eco_3), and on A0
# with spare cells it crashed there, in dbITerm::setAccessPoint, after its
# retry of a pin without access point (run mbx_top_eco_9).
export ECO_PIN_ACCESS        ?= separate

# --------------------------------------------------------------------------
# Final report and GDS
# --------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(TOP_SCRIPTS)/top_layer_rc.tcl
export ADDITIONAL_GDS         = $(MBX_ROOT)/build/mbx_slice/results/asap7/mbx_slice/base/6_final.gds
export SKIP_REPORT_METRICS   ?= 0
