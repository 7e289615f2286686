# ==========================================================================
# top_eco_markers.tcl -- second route of nets the ECO route left marked
# ==========================================================================

# The ECO's router can leave markers on nets that it ripped up and routed
# again around the repaired cells. Each marked signal net other than a held
# trunk net loses its wires, and the router runs again, at most twice. A
# database without markers is left as it is.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] top_eco_route.tcl]

set eco_dir $::env(ECO_RESULTS_DIR)
read_db $eco_dir/6_1_fill.odb

# Pin access is the router's own (A0) or the one that the repair step wrote
# (B0), since no cell has moved since then.
eco_hold_clock_nets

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
set routed 0
for {set round 1} {$round <= 2} {incr round} {
    set names [eco_marked_nets $report]
    set open_names {}
    if {$round == 1} {
        set open_names $opens
    }
    if {![llength $names] && ![llength $open_names]} {
        break
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set count [eco_unroute_nets $names $open_names]
    if {$count == 0} {
        utl::info FLW 985 "ECO markers, round $round: every marked net is a held trunk net."
        break
    }
    utl::info FLW 977 "ECO markers, round $round: $count marked nets are routed again."
    global_route -end_incremental
    set report $eco_dir/eco_markers_drc_$round.rpt
    eco_detailed_route $report $log_file
    set routed 1
}
if {!$routed} {
    utl::info FLW 978 "ECO markers: nothing to route again."
} else {
    eco_release_clock_nets
    write_db $eco_dir/6_1_fill.odb
}

# The router's last report, which a further ECO round reads
if {$report ne "$eco_dir/final_route_drc.rpt"} {
    file copy -force $report $eco_dir/final_route_drc.rpt
}
