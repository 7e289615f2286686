# ==========================================================================
# top_place_report.tcl -- placed timing, link paths and band crossing
# ==========================================================================

# The placed database is timed against the functional constraints, with
# scan_en held at 0 as at sign-off. The slice views carry the slice's clock
# insertion as a clock tree path, which the timer leaves out while clocks
# are ideal, so both ends of a link are timed from an ideal clock.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed 3_place.odb
if {[env_var_exists_and_non_empty PLACED_ODB]} {
    set placed $::env(PLACED_ODB)
}
read_db $::env(RESULTS_DIR)/$placed
read_sdc constraints/mbx_top.func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Slack at each corner
# --------------------------------------------------------------------------
puts "\n== Slack"
foreach corner {slow fast} {
    set setup [sta::worst_slack_scene $corner max]
    set hold  [sta::worst_slack_scene $corner min]
    set tns   [sta::total_negative_slack_scene_cmd $corner max]
    puts [format "corner %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
        $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

report_checks -scenes slow -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1

# --------------------------------------------------------------------------
# Link paths of the corner slices
# --------------------------------------------------------------------------
# Each link of slices 0, 3, 4 and 7 runs about 240 um between the slice
# edge and the crossbar in the band centre, and must close in one cycle.
proc pin_point {pin} {
    upvar dbu dbu
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set bterm [sta::sta_to_db_port [$pin port]]
        set box [$bterm getBBox]
    } else {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

puts "\n== Link paths of the corner slices at the slow corner"
puts [format "%-10s %-12s %9s %11s  %s" slice link slack_ps distance_um "startpoint -> endpoint"]
foreach slice {u_slice0 u_slice3 u_slice4 u_slice7} {
    foreach {link direction} {xreq_flit from hreq_flit to hupd_flit from xupd_flit to} {
        set pins [get_pins $slice/${link}*]
        if {$direction eq "from"} {
            set paths [find_timing_paths -from $pins -scenes slow -path_delay max -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $pins -scenes slow -path_delay max -group_path_count 1]
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        lassign [pin_point $start] x0 y0
        lassign [pin_point $end] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        puts [format "%-10s %-12s %9.1f %11.1f  %s -> %s" $slice $link \
            [get_property $path slack] $distance \
            [get_full_name $start] [get_full_name $end]]
    }
}

puts "\n== Store link out of slice 3 and update link into slice 7"
report_checks -from [get_pins u_slice3/xreq_flit*] -scenes slow -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -to [get_pins u_slice7/xupd_flit*] -scenes slow -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1

# --------------------------------------------------------------------------
# Nets across the band's vertical centre line
# --------------------------------------------------------------------------
# Counts the signal nets whose pins lie on both sides of the centre line,
# which is the least number of wires that the band must carry across it.
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMax] < $centre} { set west 1 } elseif {[$box xMin] > $centre} { set east 1 }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {[$box xMax] < $centre} { set west 1 } elseif {[$box xMin] > $centre} { set east 1 }
    }
    if {$west && $east} {
        incr crossing
    }
}
puts "\n== Band centre line at x = [expr {$centre / double($dbu)}] um: $crossing signal nets cross it"
