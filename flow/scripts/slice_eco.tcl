# ==========================================================================
# slice_eco.tcl -- timing and routing repair on the routed slice
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# A net that shares its name with an instance (the scan-enable leaves of
# the clock tree step) cannot be read back by Yosys or placed by OpenSTA's
# SPEF reader, so it is renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 962 "ECO: $renamed nets renamed apart from their instances."

# The port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# One rule set serves both corners, and each corner reads the SPEF on its
# own, so that fast-corner hold is not left on the slow annotation.
define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_figures {stage} {
  puts [format "FIGURE %s setup_wns_ps %.1f" $stage [expr {min(0.0, [sta::worst_slack -max])}]]
  puts [format "FIGURE %s setup_tns_ps %.1f" $stage [sta::total_negative_slack -max]]
  foreach corner $::env(CORNERS) {
    set worst [sta::worst_slack -min -corner $corner]
    puts [format "FIGURE %s hold_worst_%s_ps %.1f" $stage $corner $worst]
  }
}

eco_extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_figures before
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# --------------------------------------------------------------------------
# Snapshot of the routed cells
# --------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Repair estimates the nets that it changes by placement, and the other
# nets keep the extracted parasitics, read again after the estimate. The
# global router is opened incrementally all the same, since resizing
# without it crashed in the router's callback (GlobalRouter::addDirtyNet).
# Hold keeps 10 ps beyond the uncertainty: flat timing of the block needs
# up to 6 ps inside a slice, and sign-off read 4.5 ps less hold than this
# stage on the core-port inputs at FF (run mbx_slice_signoff_1).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
# Slew is repaired here too, to 85% of the limit. A buffered net of 96 loads
# in the watch unit met the limit at placement and read 349 ps routed
# against 320 ps (run mbx_slice_signoff_8).
repair_design -slew_margin 15 -verbose
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
utl::info FLW 960 "ECO: $changed cells added, resized or moved."

# --------------------------------------------------------------------------
# Signal wires
# --------------------------------------------------------------------------

# Every signal and clock wire is taken up and the block is routed again on
# fresh guides. Rerouting only the touched nets failed twice: incremental
# global routing gave guides that missed the pins of 3,527 nets, and a
# fresh global route left 2,519 kept wires outside their guides, so the
# router broke their connectivity. The supply grid stays.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# --------------------------------------------------------------------------
# Routing, fill and supplies
# --------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 961 "ECO: the block has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of extraction, which drops the router's
# patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_figures after
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
