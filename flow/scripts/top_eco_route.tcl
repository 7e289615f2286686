# ==========================================================================
# top_eco_route.tcl -- rerouting procedures of the top's ECO stages
# ==========================================================================

# Signal nets named in a router report, pairs of "net:NAME" sources
proc eco_marked_nets {report_file} {
    set marked {}
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                if {$name ni $marked} {
                    lappend marked $name
                }
            }
        }
    }
    close $report
    return $marked
}

# Trunk and H-tree nets keep the wires of the flow's route. While the ECO
# router runs they are special nets whose wires are special wires of the
# same shapes, which the router keeps clear of at their real width and
# neither rips up nor routes again. Their route guides go, since the router
# refuses a guide that reaches no pin of a routed net (DRT-0218). Afterwards
# each gets its own encoding back. In the first ECO rounds the router ripped them up near repaired
# cells (runs mbx_top_signoff_4 and mbx_top_b0_eco_1). Held as FIXED wires
# instead, they kept their shapes, but the router read their paths at the
# layer's minimum width and left M4 spacing markers beside the wide
# segments (runs mbx_top_signoff_5 and mbx_top_b0_signoff_1).
proc wire_codes {wire} {
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend codes [list [$wire getOpcode $index] [$wire getData $index]]
    }
    return $codes
}

# The decoder gives no rectangle offsets in Tcl, so they are read from the
# encoded data, where a rectangle's opcode is followed by three operands.
proc wire_steps {wire} {
    set offsets {}
    foreach {code} [wire_codes $wire] {
        lappend offsets [lindex $code 1]
    }
    set rects {}
    set index 0
    foreach code [wire_codes $wire] {
        if {([lindex $code 0] & 0x1f) == 14} {
            lappend rects [lrange $offsets $index [expr {$index + 3}]]
        }
        incr index
    }

    set steps   {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        switch [$decoder next] {
            0  { lappend steps [list PATH [$decoder getLayer]] }
            4  { lappend steps [list POINT {*}[$decoder getPoint]] }
            5  { lappend steps [list POINT {*}[$decoder getPoint_ext]] }
            6  { lappend steps [list VIA [$decoder getVia]] }
            7  { lappend steps [list TECH_VIA [$decoder getTechVia]] }
            8  { lappend steps [concat RECT [lindex $rects 0]]
                 set rects [lrange $rects 1 end] }
            11 { lappend steps [list RULE [$decoder getRule]] }
            12 { break }
            default {
                utl::error FLW 982 "ECO: [[$wire getNet] getName] has a wire step that cannot be held."
            }
        }
    }
    return $steps
}

# Rectangles and vias of a wire, from its steps. A point without an
# extension extends its segment by half the width.
proc wire_shapes {steps} {
    set shapes {}
    set layer  ""
    set rule   ""
    set width  0
    set last   {}
    for {set index 0} {$index < [llength $steps]} {incr index} {
        set step [lindex $steps $index]
        switch [lindex $step 0] {
            PATH {
                set layer [lindex $step 1]
                set rule  ""
                set next  [lindex $steps [expr {$index + 1}]]
                if {[lindex $next 0] eq "RULE"} {
                    set rule [[lindex $next 1] getNonDefaultRule]
                    incr index
                }
                set width [layer_width $layer $rule]
                set last  {}
            }
            POINT {
                lassign [lrange $step 1 3] x y extension
                if {$extension eq ""} {
                    set extension [expr {$width / 2}]
                }
                if {[llength $last]} {
                    lassign $last last_x last_y last_extension
                    set half [expr {$width / 2}]
                    if {$last_y == $y && $last_x != $x} {
                        if {$last_x < $x} {
                            lappend shapes [list $layer [expr {$last_x - $last_extension}] [expr {$y - $half}] \
                                                [expr {$x + $extension}] [expr {$y + $half}]]
                        } else {
                            lappend shapes [list $layer [expr {$x - $extension}] [expr {$y - $half}] \
                                                [expr {$last_x + $last_extension}] [expr {$y + $half}]]
                        }
                    } elseif {$last_x == $x && $last_y != $y} {
                        if {$last_y < $y} {
                            lappend shapes [list $layer [expr {$x - $half}] [expr {$last_y - $last_extension}] \
                                                [expr {$x + $half}] [expr {$y + $extension}]]
                        } else {
                            lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $extension}] \
                                                [expr {$x + $half}] [expr {$last_y + $last_extension}]]
                        }
                    }
                }
                set last [list $x $y $extension]
            }
            VIA - TECH_VIA {
                set via [lindex $step 1]
                lassign $last x y
                lappend shapes [list VIA $via $x $y]
                if {$layer eq [$via getBottomLayer]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [layer_width $layer $rule]
                set last  [list $x $y [expr {$width / 2}]]
            }
            RECT {
                lassign $last x y
                lassign [lrange $step 1 4] left bottom right top
                lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                                    [expr {$x + $right}] [expr {$y + $top}]]
            }
        }
    }
    return $shapes
}

proc layer_width {layer rule} {
    if {$rule ne ""} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# Shapes of a wire on one layer, vias included, as {layer left bottom right top}
proc wire_layer_boxes {steps} {
    set boxes {}
    foreach shape [wire_shapes $steps] {
        if {[lindex $shape 0] ne "VIA"} {
            lappend boxes $shape
            continue
        }
        lassign $shape - via x y
        foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                               [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

# Area of a union of boxes, on the grid of their edges
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box - left bottom right top
        lappend xs $left $right
        lappend ys $bottom $top
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box - left bottom right top
                if {$left <= $x0 && $right >= $x1 && $bottom <= $y0 && $top >= $y1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# On a rectangle-only layer the touching shapes of a wire must merge into a
# rectangle. The flow's router left a wide M5 jog of clk_root_out between
# two via stacks 12 nm apart whose via enclosure stands out of the wire
# (Rect Only, and the deck's M5 bend rule, run mbx_top_signoff_7), and a
# held net is never routed again. Such a small group gets a patch of its
# bounding box, up to 0.3 um on a side; a larger one is reported.
proc rect_only_patches {steps name} {
    set groups {}
    foreach box [wire_layer_boxes $steps] {
        set layer [lindex $box 0]
        if {[$layer getType] ne "ROUTING" || ![$layer isRectOnly]} {
            continue
        }
        lassign $box - left bottom right top
        set merged [list $box]
        set others {}
        foreach group $groups {
            set touches 0
            foreach member $group {
                lassign $member member_layer member_left member_bottom member_right member_top
                if {$member_layer eq $layer && $member_left <= $right && $member_right >= $left \
                        && $member_bottom <= $top && $member_top >= $bottom} {
                    set touches 1
                    break
                }
            }
            if {$touches} {
                set merged [concat $merged $group]
            } else {
                lappend others $group
            }
        }
        set groups [concat $others [list $merged]]
    }

    set limit   [expr {round(0.3 * [[ord::get_db_block] getDefUnits])}]
    set patches {}
    foreach group $groups {
        if {[llength $group] < 2} {
            continue
        }
        set layer [lindex $group 0 0]
        lassign [lrange [lindex $group 0] 1 4] left bottom right top
        foreach member $group {
            lassign $member - member_left member_bottom member_right member_top
            set left   [expr {min($left, $member_left)}]
            set bottom [expr {min($bottom, $member_bottom)}]
            set right  [expr {max($right, $member_right)}]
            set top    [expr {max($top, $member_top)}]
        }
        if {[union_area $group] == ($right - $left) * ($top - $bottom)} {
            continue
        }
        if {$right - $left > $limit || $top - $bottom > $limit} {
            utl::warn FLW 969 "ECO: $name is not rectangular on [$layer getName] at ($left $bottom) ($right $top), too large to patch."
            continue
        }
        lappend patches [list $layer $left $bottom $right $top]
    }
    return $patches
}

# A wire encoded from its steps
proc encode_steps {net steps} {
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set index 0} {$index < [llength $steps]} {incr index} {
        set step [lindex $steps $index]
        switch [lindex $step 0] {
            PATH {
                set next [lindex $steps [expr {$index + 1}]]
                if {[lindex $next 0] eq "RULE"} {
                    $encoder newPath [lindex $step 1] ROUTED [lindex $next 1]
                    incr index
                } else {
                    $encoder newPath [lindex $step 1] ROUTED
                }
            }
            POINT    { $encoder addPoint {*}[lrange $step 1 end] }
            VIA      { $encoder addVia [lindex $step 1] }
            TECH_VIA { $encoder addTechVia [lindex $step 1] }
            RECT     { $encoder addRect {*}[lrange $step 1 4] }
        }
    }
    $encoder end
    return $wire
}

# Pin access is computed by the router in A0's rounds (ECO_PIN_ACCESS
# router), with the trunk held as special nets, which routed clean beside
# them (run mbx_top_signoff_6). B0's router, computing pin access with the
# held nets special, stopped after a clean route while writing it back
# (DRT-0300, run mbx_top_b0_eco_3), so B0's repair step computes it while
# every net is a signal net, as in the flow's own pin access step, and the
# routes read it from the database (ECO_PIN_ACCESS separate). The route
# must then run in a process of its own: the router keeps the design that
# it read for pin access, and it reads a plain wire at the layer's minimum
# width whatever its wire rule. A0 so routed in one process left 251
# spacing markers beside the wide trunk (run mbx_top_signoff_7).
proc eco_pin_access {} {
    if {$::env(ECO_PIN_ACCESS) eq "router"} {
        return
    }
    if {$::env(ECO_PIN_ACCESS) ne "separate"} {
        utl::error FLW 968 "ECO: ECO_PIN_ACCESS is '$::env(ECO_PIN_ACCESS)', not router or separate."
    }
    if {[info exists ::eco_held] && [dict size $::eco_held]} {
        utl::error FLW 997 "ECO: pin access asked for while the trunk is held."
    }
    pin_access -verbose 1
}

proc eco_hold_clock_nets {} {
    set block [ord::get_db_block]
    set ::eco_held    {}
    set ::eco_patches 0
    foreach inst [$block getInsts] {
        if {![regexp {^clk_(trunk_\d+|root|h1_\w+|h2_\d+)$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            set name [$net getName]
            if {[dict exists $::eco_held $name]} {
                continue
            }
            set wire  [$net getWire]
            set steps [wire_steps $wire]
            foreach patch [rect_only_patches $steps $name] {
                lassign $patch layer left bottom right top
                set x [expr {($left + $right) / 2}]
                set y [expr {($bottom + $top) / 2}]
                lappend steps [list PATH $layer] [list POINT $x $y] \
                    [list RECT [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]]
                odb::dbWire_destroy $wire
                set wire [encode_steps $net $steps]
                incr ::eco_patches
                utl::info FLW 967 "ECO: $name patched to a rectangle on [$layer getName] at ($left $bottom) ($right $top)."
            }
            set codes [wire_codes $wire]
            dict set ::eco_held $name [list $codes $steps]

            set swire [odb::dbSWire_create $net ROUTED]
            foreach shape [wire_shapes $steps] {
                if {[lindex $shape 0] eq "VIA"} {
                    lassign $shape - via x y
                    odb::dbSBox_create $swire $via $x $y STRIPE
                } else {
                    lassign $shape layer left bottom right top
                    odb::dbSBox_create $swire $layer $left $bottom $right $top STRIPE
                }
            }
            odb::dbWire_destroy $wire
            $net clearGuides
            $net setSpecial
        }
    }
    utl::info FLW 984 "ECO: [dict size $::eco_held] trunk and H-tree nets keep their wires."
    return [dict size $::eco_held]
}

# With pin access read from the database (detailed_route -no_pin_access),
# the router writes each held net's special wires back as a regular wire:
# a route of B0's base database in this round gave all 13 held nets such a
# wire, and without the separate pin access the router crashed while
# writing pin access back. A wire whose every shape has its centre inside
# one of the net's held shapes on the same layer is that copy, and is
# dropped. Any other wire is a route of a held net.
proc eco_written_back {wire held_shapes} {
    foreach shape [wire_shapes [wire_steps $wire]] {
        if {[lindex $shape 0] eq "VIA"} {
            lassign $shape - via x y
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
            lassign $shape layer left bottom right top
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            set layers [list $layer]
        }
        set found 0
        foreach held $held_shapes {
            if {[lindex $held 0] eq "VIA"} {
                if {[lindex $held 2] == $x && [lindex $held 3] == $y} {
                    set found 1
                    break
                }
                continue
            }
            lassign $held held_layer held_left held_bottom held_right held_top
            if {$held_layer in $layers && $x >= $held_left && $x <= $held_right \
                    && $y >= $held_bottom && $y <= $held_top} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# Each held net is a signal net again, with the encoding it had.
proc eco_release_clock_nets {} {
    set block [ord::get_db_block]
    set dropped 0
    dict for {name record} $::eco_held {
        lassign $record codes steps
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            if {![eco_written_back [$net getWire] [wire_shapes $steps]]} {
                utl::error FLW 986 "ECO: the held net $name was routed while held."
            }
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
        set wire [encode_steps $net $steps]
        if {[wire_codes $wire] ne $codes} {
            utl::error FLW 983 "ECO: $name changed when its wire was held."
        }
    }
    utl::info FLW 987 "ECO: [dict size $::eco_held] held nets have their wires back ($dropped router copies of their special wires dropped)."
    set ::eco_held {}
}

# A marked net loses its wires, except a held trunk net, and every net
# keeps its wire rule.
proc eco_unroute_nets {names {open_names {}}} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique [concat $names $open_names]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net isSpecial]} {
            if {$name in $open_names} {
                utl::error FLW 988 "ECO: the held trunk net $name is open."
            }
            utl::info FLW 972 "ECO: $name is a held trunk net and keeps its wires."
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# The router can stop on a pin of a net whose access point a repaired
# neighbour has taken (DRT-1231). That net loses its wires too and the route
# runs again, up to five times. The pin is read from the run's log, since
# the error carries only its number.
proc eco_detailed_route {drc_file log_file} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set options {}
        if {$::env(ECO_PIN_ACCESS) eq "separate"} {
            lappend options -no_pin_access
        }
        if {![catch {detailed_route -output_drc $drc_file {*}$options \
                         -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                         -verbose 1} message]} {
            return
        }
        set stream [open $log_file]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
        close $stream
        if {$attempt > 5 || ![llength $pins]} {
            error $message
        }
        set pin   [lindex $pins end]
        set slash [string last / $pin]
        set name  [string range $pin 0 [expr {$slash - 1}]]
        set inst  [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error $message
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 973 "ECO: [$net getName] at $pin has no access point, routed again (attempt $attempt)."
    }
}
