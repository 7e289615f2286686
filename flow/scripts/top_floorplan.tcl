# ==========================================================================
# top_floorplan.tcl -- slice placement and rows of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set west_margin  6.0
set south_margin 5.94
set channel      10.032
set band         75.6

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# The top's flops take their SDFH twins by the same database swap as the
# slice's.
source [file join [file dirname [info script]] scan_swap.tcl]

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
# Slices 0 to 3 run west to east in the north row at R0. Slices 4 to 7 sit
# below them mirrored about the x axis, so that every core port faces the
# die edge and every link edge faces the band.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbx_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    utl::error FLW 901 "expected 8 mbx_slice instances, found [llength $slices]"
}

set side [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set south_row_y $south_margin
set band_bottom [expr {$south_row_y + $side}]
set band_top    [expr {$band_bottom + $band}]
set north_row_y $band_top
set north_top   [expr {$north_row_y + $side}]

foreach inst $slices {
    set name [$inst getName]
    if {![regexp {(\d+)$} $name -> index]} {
        utl::error FLW 902 "slice $name has no index in its name"
    }
    set column [expr {$index % 4}]
    set x [expr {$west_margin + $column * ($side + $channel)}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $north_row_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $south_row_y] -orientation MX
    }
}

foreach inst $slices {
    set box [$inst getBBox]
    puts [format "slice %-10s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------
# Top cells go in the band, in the four margins and nowhere else. The
# channels between slices get no rows, because a row under 14 um beside a
# hard block gets no tap.
set first_row   [lindex [$block getRows] 0]
set site        [$first_row getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

set east_margin_x [expr {$west_margin + 4 * $side + 3 * $channel}]

set regions [list \
    [list south_margin 0.0            0.0          $die_width   $south_row_y] \
    [list band         0.0            $band_bottom $die_width   $band_top] \
    [list north_margin 0.0            $north_top   $die_width   $die_height] \
    [list west_south   0.0            $south_row_y $west_margin $band_bottom] \
    [list west_north   0.0            $north_row_y $west_margin $north_top] \
    [list east_south   $east_margin_x $south_row_y $die_width   $band_bottom] \
    [list east_north   $east_margin_x $north_row_y $die_width   $north_top]]

foreach region $regions {
    lassign $region label x0 y0 x1 y1
    set x_start [expr {int(ceil(round($x0 * $dbu) / double($site_width))) * $site_width}]
    set x_end   [expr {int(floor(round($x1 * $dbu) / double($site_width))) * $site_width}]
    set sites   [expr {($x_end - $x_start) / $site_width}]
    set first   [expr {int(ceil(round($y0 * $dbu) / double($row_height)))}]
    set last    [expr {int(floor(round($y1 * $dbu) / double($row_height)))}]
    for {set row $first} {$row < $last} {incr row} {
        set orient [expr {$row % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${label}_$row $site $x_start [expr {$row * $row_height}] \
            $orient HORIZONTAL $sites $site_width
    }
    puts [format "rows %-13s %4d rows of %5d sites" $label [expr {$last - $first}] $sites]
}

