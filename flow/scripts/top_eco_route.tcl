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

# A marked net loses its wires, and a trunk net among them goes back to the
# default rule, which costs the slice pins a few ps on that segment only.
proc eco_unroute_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            utl::info FLW 972 "ECO: $name goes back to the default wire rule."
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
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
