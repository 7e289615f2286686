# ==========================================================================
# spare_trial.tcl -- trial metal-only change through two spare inverters
# ==========================================================================

# Runs on a copy of the final top. One net with slack to spare is cut at
# its load and driven through the two INVx2 of the nearest unused full
# cluster, which leaves the function as it is. No cell is placed, moved or
# sized and the fill stays, so only the metal of the touched nets changes.
# The route steps of the ECO round then route them with the trunk held.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] top_eco_route.tcl]

set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

read_db $::env(ECO_SOURCE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

# --------------------------------------------------------------------------
# Spare pair and net
# --------------------------------------------------------------------------

proc trial_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trial_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Unused inverters of each cluster, by cluster name
set inverters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+_r\d+)_invx2_\d+$} [$inst getName] -> cluster]} {
        continue
    }
    set tie_net [$block findNet ${cluster}_tielo]
    if {[[$inst findITerm A] getNet] eq $tie_net && [[$inst findITerm Y] getNet] eq "NULL"} {
        dict lappend inverters $cluster $inst
    }
}

# A net with one standard-cell driver and one standard-cell data load, both
# within the search radius of the pair, and with 300 ps of setup and 50 ps
# of hold slack at its load
set radius [expr {round($::env(TRIAL_RADIUS) * $dbu)}]
set chosen {}
foreach cluster [lsort [dict keys $inverters]] {
    set pair [lrange [dict get $inverters $cluster] 0 1]
    if {[llength $pair] < 2} {
        continue
    }
    set centre [trial_centre [lindex $pair 0]]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
                || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
            continue
        }
        set driver ""
        set load   ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set load $iterm
            }
        }
        if {$driver eq "" || $load eq ""} {
            continue
        }
        set load_inst [$load getInst]
        set load_pin  [[$load getMTerm] getName]
        if {[[[$driver getInst] getMaster] isBlock] || [[$load_inst getMaster] isBlock]
                || $load_pin in {CLK SE SI} || [string match spare_* [$load_inst getName]]
                || [string match spare_* [[$driver getInst] getName]]} {
            continue
        }
        set distance [trial_distance $centre [trial_centre [$driver getInst]]]
        if {$distance > $radius || [trial_distance $centre [trial_centre $load_inst]] > $radius} {
            continue
        }
        set pin [get_pins "[$load_inst getName]/$load_pin"]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        if {$setup eq "INF" || $hold eq "INF" || $setup < 0.300 || $hold < 0.050} {
            continue
        }
        lappend candidates [list $distance [$net getName] $driver $load $setup $hold]
    }
    if {[llength $candidates]} {
        set chosen [list $cluster $pair [lindex [lsort -real -index 0 $candidates] 0]]
        break
    }
}
if {$chosen eq ""} {
    utl::error FLW 1011 "Spare trial: no net with slack near a pair of unused spare inverters."
}
lassign $chosen cluster pair candidate
lassign $candidate distance net_name driver load setup hold
lassign $pair first second
set net [$block findNet $net_name]
utl::info FLW 1012 [format "Spare trial: net %s (%s/%s to %s/%s), setup %.3f ns, hold %.3f ns, through %s and %s." \
    $net_name [[$driver getInst] getName] [[$driver getMTerm] getName] \
    [[$load getInst] getName] [[$load getMTerm] getName] $setup $hold [$first getName] [$second getName]]

# --------------------------------------------------------------------------
# Change
# --------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The spares and their tie net are dont_touch while unused.
set tie_net [$block findNet ${cluster}_tielo]
$tie_net setDoNotTouch 0
$first setDoNotTouch 0
$second setDoNotTouch 0

set middle [odb::dbNet_create $block spare_trial_middle]
set output [odb::dbNet_create $block spare_trial_output]
$load disconnect
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] disconnect
[$second findITerm A] connect $middle
[$second findITerm Y] connect $output
$load connect $output
$tie_net setDoNotTouch 1

# The cut net and the tie net lose their wires, since pins left them.
foreach touched [list $net $tie_net] {
    if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
    }
}

eco_pin_access
eco_hold_clock_nets
global_route -end_incremental -congestion_report_file $eco_dir/congestion_trial.rpt
eco_release_clock_nets

write_db $eco_dir/eco_repaired.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
