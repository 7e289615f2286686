# ==========================================================================
# top_band_check.tcl -- global route of the placed top across the band
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/mbx_top.func.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set report_dir build/mbx_top/reports
file mkdir $report_dir

# The clock is routed as a plain net here, since no tree is built yet.
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/band_congestion.rpt
write_guides $report_dir/band.guide

# --------------------------------------------------------------------------
# Wires across the band's vertical centre line
# --------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

# The band lies between the top of the south row and the foot of the north row.
set band_bottom [$die yMin]
set band_top    [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbx_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}

# One crossing is counted for each net and horizontal layer whose guide
# spans the centre line inside the band.
set horizontal {M2 M4 M6}
foreach layer $horizontal {
    set crossing($layer) {}
}
set guides [open $report_dir/band.guide]
set net ""
while {[gets $guides line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net [lindex $fields 0]
    } elseif {[llength $fields] == 5} {
        lassign $fields x0 y0 x1 y1 layer
        if {$layer in $horizontal && $x0 < $centre && $x1 > $centre
            && $y0 >= $band_bottom && $y1 <= $band_top} {
            lappend crossing($layer) $net
        }
    }
}
close $guides

set band_um [expr {($band_top - $band_bottom) / double($dbu)}]
puts "\n== Band from y = [expr {$band_bottom / double($dbu)}] to [expr {$band_top / double($dbu)}] um, centre line x = [expr {$centre / double($dbu)}] um"
set nets {}
foreach layer $horizontal {
    set pitch  [[[$block getTech] findLayer $layer] getPitchY]
    set tracks [expr {int(($band_top - $band_bottom) / $pitch)}]
    set used   [llength [lsort -unique $crossing($layer)]]
    lappend nets {*}$crossing($layer)
    puts [format "%-3s %5d tracks across the band, %5d nets cross the centre line (%4.1f%%)" \
        $layer $tracks $used [expr {100.0 * $used / $tracks}]]
}
puts "nets crossing the centre line inside the band: [llength [lsort -unique $nets]]"
