# ==========================================================================
# top_pins.tcl -- top ports by interface and edge
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Pin stubs: M5 on the north and south edges, M4 on the east and west edges.
# They are drawn at the 24 nm minimum width, as the slice's pins are: the
# deck forbids a width that is an even multiple of the minimum, and 48 nm
# stubs gave 1,240 M5.W.3 and 14 M4.W.3 markers (run mbx_top_signoff_2).
set stub_width 0.024
set stub_depth 0.480

# In B0 slice column k moves 6k um west. Each core port sits midway between
# its slice pin's A0 and B0 positions, so the jog is 3k um in either revision,
# rounded to the M5 pitch to keep the port on a track. B0 sets TOP_COLUMN_SHIFT
# to the 6 um move, so that its ports are placed from the A0 pin positions and
# keep their A0 coordinates exactly.
set b0_shift_per_column 6.0
set column_shift [expr {[info exists ::env(TOP_COLUMN_SHIFT)] ? $::env(TOP_COLUMN_SHIFT) : 0.0}]
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitchX] / double($dbu)}]

# --------------------------------------------------------------------------
# Core ports, north and south edges (rule R4)
# --------------------------------------------------------------------------
# Each core port is found by query as the top port whose net reaches a pin
# of an mbx_slice instance.
set placed {}
set largest_jog 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL" || ![string match core?_* $name]} {
        continue
    }
    set slice_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "mbx_slice"} {
            set slice_pin $iterm
            break
        }
    }
    if {$slice_pin eq ""} {
        utl::error FLW 911 "core port $name reaches no slice pin"
    }

    set inst [$slice_pin getInst]
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % 4}]
    set box    [$slice_pin getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set a0_x   [expr {$pin_x + $column * $column_shift}]
    set jog    [expr {round($column * $b0_shift_per_column / 2.0 / $m5_pitch) * $m5_pitch}]
    set port_x [expr {$a0_x - $jog}]
    set largest_jog [expr {max($largest_jog, abs($port_x - $pin_x))}]

    if {[$inst getOrient] eq "R0"} {
        set port_y $die_height
    } else {
        set port_y 0.0
    }
    place_pin -pin_name $name -layer M5 -location [list $port_x $port_y] \
        -pin_size [list $stub_width $stub_depth] -force_to_die_boundary
    lappend placed $name
}
puts [format "core ports placed: %d, largest jog to a slice pin: %.3f um" [llength $placed] $largest_jog]

# --------------------------------------------------------------------------
# Edge columns of the remaining ports
# --------------------------------------------------------------------------
# Places the given ports one pitch apart up a west or east edge.
proc place_edge_column {names edge y_start pitch} {
    upvar die_width die_width stub_width stub_width stub_depth stub_depth
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set y $y_start
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size [list $stub_depth $stub_width] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Ports of one interface, bits in ascending order, found by query
proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# The band lies between the top of the south row and the foot of the north row.
set band_bottom 0.0
set band_top    $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbx_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax] / double($dbu))}]
    }
}

# --------------------------------------------------------------------------
# Test ports, west edge in the band beside the scan stitching
# --------------------------------------------------------------------------
set test_ports [concat {scan_en} \
    [ports_matching $block {scan_in\[*}] \
    [ports_matching $block {scan_out\[*}]]
place_edge_column $test_ports west [expr {$band_bottom + 10.0}] 1.536

# --------------------------------------------------------------------------
# Configuration stream, east edge in the band beside the decoder
# --------------------------------------------------------------------------
set cfg_ports [concat {cfg_clk cfg_rst_n cfg_in_valid cfg_in_ready} \
    [ports_matching $block {cfg_in_data\[*}] \
    {cfg_out_valid cfg_out_ready} \
    [ports_matching $block {cfg_out_data\[*}]]
place_edge_column $cfg_ports east [expr {$band_bottom + 2.0}] 1.008

# --------------------------------------------------------------------------
# Clock and reset, south edge at the west corner
# --------------------------------------------------------------------------
# core_clk enters where the chip's clock spine drops, and the trunk runs
# north along the west margin.
place_pin -pin_name core_clk -layer M5 -location {2.0 0.0} \
    -pin_size [list $stub_width $stub_depth] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location {4.0 0.0} \
    -pin_size [list $stub_width $stub_depth] -force_to_die_boundary
