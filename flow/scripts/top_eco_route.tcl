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

# Trunk and H-tree nets keep the wires of the flow's route. Their paths are
# encoded again as FIXED, which the router neither rips up nor routes again.
# The first ECO rounds let the router rip them up near repaired cells, which
# left markers between two trunk nets, an H-tree branch open and the slice
# clock pins up to 11 ps further apart (runs mbx_top_signoff_4 and
# mbx_top_b0_eco_1).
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

proc eco_hold_clock_nets {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_(trunk_\d+|root|h1_\w+|h2_\d+)$} [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            if {$net in $held} {
                continue
            }
            set wire  [$net getWire]
            set codes [wire_codes $wire]
            set steps [wire_steps $wire]

            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            for {set index 0} {$index < [llength $steps]} {incr index} {
                set step [lindex $steps $index]
                switch [lindex $step 0] {
                    PATH {
                        set next [lindex $steps [expr {$index + 1}]]
                        if {[lindex $next 0] eq "RULE"} {
                            $encoder newPath [lindex $step 1] FIXED [lindex $next 1]
                            incr index
                        } else {
                            $encoder newPath [lindex $step 1] FIXED
                        }
                    }
                    POINT    { $encoder addPoint {*}[lrange $step 1 end] }
                    VIA      { $encoder addVia [lindex $step 1] }
                    TECH_VIA { $encoder addTechVia [lindex $step 1] }
                    RECT     { $encoder addRect {*}[lrange $step 1 4] }
                }
            }
            $encoder end
            $net setWireType FIXED

            # The new encoding differs only in the wire type of its paths.
            set expected {}
            foreach code $codes {
                lassign $code opcode operand
                if {($opcode & 0x1f) == 0} {
                    set opcode [expr {($opcode & 0x1f) | 0x40}]
                }
                lappend expected [list $opcode $operand]
            }
            if {[wire_codes $wire] ne $expected} {
                utl::error FLW 983 "ECO: [$net getName] changed when its wire was held."
            }
            lappend held $net
        }
    }
    utl::info FLW 984 "ECO: [llength $held] trunk and H-tree nets keep their wires."
    return [llength $held]
}

# A marked net loses its wires. A held net keeps them unless it is named
# as open, and every net keeps its wire rule.
proc eco_unroute_nets {names {open_names {}}} {
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique [concat $names $open_names]] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [$net getWireType] eq "FIXED" && $name ni $open_names} {
            utl::info FLW 972 "ECO: $name is a held trunk net and keeps its wires."
            continue
        }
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
        if {![catch {detailed_route -output_drc $drc_file \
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
