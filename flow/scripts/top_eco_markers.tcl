# ==========================================================================
# top_eco_markers.tcl -- second route of nets the ECO route left marked
# ==========================================================================

# The ECO's router can leave markers on nets that it ripped up and routed
# again around the repaired cells, among them trunk nets on their wide rule
# beside the rails at the trunk buffers (run mbx_top_eco_2). Each marked
# signal net loses its wires, a trunk net goes back to the default rule, and
# the router runs again, at most twice. A database without markers is left
# as it is.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] top_eco_route.tcl]

set eco_dir $::env(ECO_RESULTS_DIR)
read_db $eco_dir/6_1_fill.odb

# A later run of this step starts from the last router report, and also
# routes again the nets that the open check listed.
set report $eco_dir/eco_route_drc.rpt
if {[file exists $eco_dir/final_route_drc.rpt]} {
    set report $eco_dir/final_route_drc.rpt
}
set opens {}
if {[file exists $eco_dir/open_nets.txt]} {
    set stream [open $eco_dir/open_nets.txt]
    set opens [split [string trim [read $stream]]]
    close $stream
}
set log_file [file join $::env(LOG_DIR) eco_markers.log]
for {set round 1} {$round <= 2} {incr round} {
    set names [eco_marked_nets $report]
    if {$round == 1} {
        set names [lsort -unique [concat $names $opens]]
    }
    if {![llength $names]} {
        break
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set count [eco_unroute_nets $names]
    utl::info FLW 977 "ECO markers, round $round: $count marked nets are routed again."
    global_route -end_incremental
    set report $eco_dir/eco_markers_drc_$round.rpt
    eco_detailed_route $report $log_file
}
if {$round == 1} {
    utl::info FLW 978 "ECO markers: the ECO route left no marker."
} else {
    write_db $eco_dir/6_1_fill.odb
}

# The router's last report, which a further ECO round reads
if {$report ne "$eco_dir/final_route_drc.rpt"} {
    file copy -force $report $eco_dir/final_route_drc.rpt
}
