# ==========================================================================
# top_eco_opens.tcl -- nets that an ECO route left open
# ==========================================================================

# The router reports spacing and shorts, but not a net whose wires no
# longer reach every pin. The first ECO round left the east branch of the
# H-tree (clk_h1_east_out) without its wire to clk_h2_2 (run
# mbx_top_signoff_3). Such a net has a driver whose loads are only partly
# annotated in the final report's SPEF, and its name is written to
# open_nets.txt for the markers step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set eco_dir $::env(ECO_RESULTS_DIR)
read_db $eco_dir/6_final.odb
read_spef $eco_dir/6_final.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers follow the count line, one space in, each with its loads below
set nets    {}
set partial 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial 1
        continue
    }
    if {[regexp {^Found } $line]} {
        set partial 0
        continue
    }
    if {$partial && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        if {[llength $pin] == 0} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $driver]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[llength $net] == 0} {
            utl::error FLW 979 "ECO opens: no net found for driver $driver."
        }
        lappend nets [get_full_name $net]
    }
}
set stream [open $eco_dir/open_nets.txt w]
foreach net $nets {
    puts $stream $net
}
close $stream
utl::info FLW 980 "ECO opens: [llength $nets] nets with partly annotated loads."
