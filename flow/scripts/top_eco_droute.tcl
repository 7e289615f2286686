# ==========================================================================
# top_eco_droute.tcl -- detailed route and fill of a top ECO round
# ==========================================================================

# The result is written as the fill stage of the ECO's own flow variant, so
# that the flow's final report and GDS steps make its 6_final files.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] top_eco_route.tcl]

set eco_dir $::env(ECO_RESULTS_DIR)
read_db $eco_dir/eco_repaired.odb

eco_hold_clock_nets
eco_detailed_route $eco_dir/eco_route_drc.rpt [file join $::env(LOG_DIR) eco_route.log]
eco_release_clock_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/6_1_fill.odb
