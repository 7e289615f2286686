# ==========================================================================
# top_clock_report.tcl -- insertion to the slice clock pins at SS
# ==========================================================================

# Builds the trunk and H-tree on the placed database in this session only and
# times the clock to each slice clock pin at the slow corner, with the 5%
# derate, on wide M7 clock wire.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed $::env(RESULTS_DIR)/3_place.odb
if {[env_var_exists_and_non_empty PLACED_ODB]} {
    set placed $::env(PLACED_ODB)
}
read_db $placed
source [file join [file dirname [info script]] top_clock_trunk.tcl]

# The placed slice's view has no clock tree, so its clock pin carries the
# whole unbuffered clock net (about 1 pF). A BUFx4 at each slice clock pin
# stands in for the root buffer of the slice's own tree.
set stand_ins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbx_slice"} {
        continue
    }
    set iterm [$inst findITerm core_clk]
    set net   [$iterm getNet]
    lassign [point_of [$iterm getBBox]] x y
    $iterm disconnect
    set stand_in [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] [$inst getName]_clock_root]
    $stand_in setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $stand_in setPlacementStatus PLACED
    [$stand_in findITerm A] connect $net
    lappend stand_ins [$inst getName]_clock_root/A
}

read_sdc constraints/mbx_top.func.sdc
source $::env(LAYER_PARASITICS_FILE)

# Clock wire at twice the M7 width: half the resistance, a fifth more
# capacitance per um.
set_wire_rc -clock -resistance 6.27e-3 -capacitance 0.176
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "\n== core_clk insertion to the slice clock pins at the slow corner"
puts [format "%-28s %8s" pin rise_ps]
set period [get_property [get_clocks core_clk] period]
foreach name $stand_ins {
    puts [format "%-28s %8.1f" $name [get_property [get_pins $name] arrival_max_rise]]
}

puts "\n== Arrival along the trunk and the H-tree at the slow corner"
puts [format "%-20s %8s %8s" pin rise_ps slew_ps]
foreach name {clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_trunk_3 clk_root clk_h1_east clk_h2_3 clk_top_tap} {
    set pin [get_pins $name/Y]
    puts [format "%-20s %8.1f %8.1f" $name/Y [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
