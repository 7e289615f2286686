# ==========================================================================
# top_clock_trunk.tcl -- core_clk trunk and H-tree to the slice clock pins
# ==========================================================================

# The trunk runs from the core_clk port at the south-west corner north along
# the west margin to the band's centre line, then east to a root midway
# between the slice clock pins. An H-tree from the root reaches the eight
# slice clock pins with equal wire. The top's own registers hang on a tap
# beside the root, fed from the root's input, whose tree the builder makes
# later.
#
# ORFS sources hooks inside a procedure, so the state that the procedures
# below share lives in the global namespace.
set ::trunk_block  [ord::get_db_block]
set ::trunk_dbu    [$::trunk_block getDefUnits]
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_nets   {}

proc point_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]]
}

# One buffer at (x, y) um, driven by the given net, driving a new net
proc add_clock_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
    $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $::trunk_block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    lappend ::trunk_nets $output_net
    return $output_net
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------
set port     [$::trunk_block findBTerm core_clk]
set port_net [$port getNet]
lappend ::trunk_nets $port_net

set slice_pins {}
set top_sinks  {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mbx_slice"} {
        lappend slice_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $slice_pins] != 8} {
    utl::error FLW 950 "core_clk reaches [llength $slice_pins] slice clock pins, not 8"
}

# Slice clock pins by column, north and south rows
set columns  {}
set centre_y 0.0
foreach iterm $slice_pins {
    lassign [point_of [$iterm getBBox]] x y
    dict lappend columns [format %.3f $x] $iterm
    set centre_y [expr {$centre_y + $y / 8.0}]
}
set column_xs [lsort -real [dict keys $columns]]
set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]

foreach iterm [concat $slice_pins $top_sinks] {
    $iterm disconnect
}

# --------------------------------------------------------------------------
# Trunk, north along the west margin and east along the band's centre line
# --------------------------------------------------------------------------
# The west margin beside slice 4 has no rows, so the north run has no
# repeater between the corner and the band.
set trunk_x    3.0
set trunk_step 80.0
set net [add_clock_buffer clk_trunk_0 $trunk_x 2.0 $port_net]
set net [add_clock_buffer clk_trunk_1 $trunk_x $centre_y $net]
set trunk_buffers 2
for {set x [expr {$trunk_x + $trunk_step}]} {$x < $root_x - $trunk_step / 2} {set x [expr {$x + $trunk_step}]} {
    set net [add_clock_buffer clk_trunk_$trunk_buffers $x $centre_y $net]
    incr trunk_buffers
}
set trunk_end_net $net
set root_net [add_clock_buffer clk_root $root_x $centre_y $net]

# --------------------------------------------------------------------------
# Tap of the top's own registers
# --------------------------------------------------------------------------
# The tap's net is the one net below the trunk that the tree builder is
# given, and the repair after the tree delays it to the slice registers'
# mean. That repair can only add delay. Fed from the root's output, the tap
# put the top's registers' mean 15 ps after that target before any delay
# was added (run mbx_top_route_4: 504.3 ps at SS, against the slice pins'
# 312.5 ps plus the slice's own 177 ps), and their latest sinks set the
# block's skew (check_final_4). The tap therefore takes the root's input,
# one trunk stage earlier, beside the root, and the repair sets the mean.
set ::clock_tap_net [add_clock_buffer clk_top_tap $root_x [expr {$centre_y - 1.08}] $trunk_end_net]
set ::trunk_nets [lrange $::trunk_nets 0 end-1]
foreach iterm $top_sinks {
    $iterm connect $::clock_tap_net
}

# --------------------------------------------------------------------------
# H-tree, two levels across the columns, then north and south to the pins
# --------------------------------------------------------------------------
set west_x [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2.0}]
set east_x [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2.0}]
set half_nets [dict create \
    west [add_clock_buffer clk_h1_west $west_x $centre_y $root_net] \
    east [add_clock_buffer clk_h1_east $east_x $centre_y $root_net]]

foreach column_x $column_xs index {0 1 2 3} {
    set half [expr {$index < 2 ? "west" : "east"}]
    set leaf_net [add_clock_buffer clk_h2_$index $column_x $centre_y [dict get $half_nets $half]]
    foreach iterm [dict get $columns $column_x] {
        $iterm connect $leaf_net
    }
}

# --------------------------------------------------------------------------
# Wire rule
# --------------------------------------------------------------------------
# Trunk and H-tree nets are drawn at three times the minimum width and
# twice the spacing. The deck forbids an even multiple of the minimum width
# on M4 to M6 (M4.W.3, M5.W.3), which the first routed run's double width
# broke, and the minimum width was 56 ps slower to the slice clock pins in
# the tree's estimate. M2 and M3 keep the minimum width, since they carry
# only the pin access of the trunk buffers, where the wide wire broke the
# router's Rect Only rule. The port's net and the H-tree's last nets keep
# the default rule, so that they reach the M5 port and slice clock pins.
if {[$::trunk_block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {*3} -spacing {*2}
    set rule [$::trunk_block findNonDefaultRule clock_trunk]
    foreach layer {M2 M3} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        [$rule getLayerRule $tech_layer] setWidth [$tech_layer getWidth]
    }
}
foreach net $::trunk_nets {
    if {$net ne $port_net && ![string match clk_h2_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

utl::info FLW 951 [format "Clock trunk: root at (%.1f, %.1f) um, %d trunk buffers, 8 slice pins, %d sinks on the tap." \
    $root_x $centre_y $trunk_buffers [llength $top_sinks]]
