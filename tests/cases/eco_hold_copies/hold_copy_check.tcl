# ==========================================================================
# hold_copy_check.tcl -- the ECO's release of held nets on a routed top
# ==========================================================================
# Run through the flow's "run" target with RUN_SCRIPT set to this file and
# ECO_SOURCE_ODB set to a routed top's 6_final.odb (as for top_eco.tcl),
# with ECO_PIN_ACCESS=separate (B0's configuration, where it was run).
# It holds the trunk, routes with the ECO's pin access, and checks each
# router copy of a held net's special wires against the held shapes (must
# be 1) and against the same shapes moved 10 um east (the bad input, must
# be 0), then releases the held nets, which checks their encoding.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname $::env(LAYER_PARASITICS_FILE)] top_eco_route.tcl]
read_db $::env(ECO_SOURCE_ODB)
source $::env(FASTROUTE_TCL)
eco_pin_access
eco_hold_clock_nets
set t0 [clock seconds]
detailed_route -output_drc $::env(RESULTS_DIR)/hold_copy_check.drc -no_pin_access -droute_end_iter 0 -verbose 1
puts "ROUTE_DONE [expr {[clock seconds]-$t0}] s"
# Bad input: each router copy against the held shapes moved 10 um east
set block [ord::get_db_block]
dict for {name record} $::eco_held {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { puts "HOLD COPY $name no wire"; continue }
    set shapes [wire_shapes [lindex $record 1]]
    set moved {}
    foreach s $shapes {
        if {[lindex $s 0] eq "VIA"} { lappend moved [list VIA [lindex $s 1] [expr {[lindex $s 2]+10000}] [lindex $s 3]] } else {
            lassign $s l a b c d; lappend moved [list $l [expr {$a+10000}] $b [expr {$c+10000}] $d] }
    }
    puts "HOLD COPY $name good=[eco_written_back $wire $shapes] moved=[eco_written_back $wire $moved]"
}
eco_release_clock_nets
puts "HOLD COPY released"
