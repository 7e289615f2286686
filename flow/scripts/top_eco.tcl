# ==========================================================================
# top_eco.tcl -- timing repair round on the routed top
# ==========================================================================

# Reads the routed top, times it on extracted parasitics at each corner,
# repairs setup and hold, and takes the wires off the changed nets, which
# the route step then routes again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] top_eco_route.tcl]

set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

read_db $::env(ECO_SOURCE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints and extracted parasitics
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The final report's SPEF is read for each corner, since ASAP7 has one
# extraction rule set. Extraction is not run here because it drops the
# router's patches from the database that this script writes.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE_SPEF)
}

puts "\n== Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# --------------------------------------------------------------------------
# Snapshot of every net's pins and their cells' places
# --------------------------------------------------------------------------
# A net whose pins, or whose cells' places or masters, change in the repair
# loses its wires and is routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Only new and resized cells may move in legalization.
set masters {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# --------------------------------------------------------------------------
# Tap delay on routed arrivals
# --------------------------------------------------------------------------
# The tree stage delays the tap until the top registers' mean arrival meets
# the slice registers' (the slice clock pins' mean plus TOP_SLICE_INSERTION)
# on placement estimates. Routed, the top's tree came out later than the
# slices by more than that: on B0's base route of run mbx_top_b0_route_3 the
# flat check read the top flops' mean at 536.2 ps against 524.6 ps for the
# slices' flops at SS, and the top's latest flops (575.0 ps) set the skew
# of 106.1 ps. The skew is the span of every sink, and the slices' span is
# not centred on their flops' mean, since their data macros sit behind clock
# gates and are reached first. So the centre of the top registers' span is
# set on the centre of the slices' span (the slice clock pins' mean plus
# TOP_SLICE_CENTRE). While it stays more than half a delay buffer after
# that, the tap's outermost delay buffer is taken out, its loads joining its
# input net, and the repair below then times the new arrivals.
set eco_slice_pins {}
set eco_register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "mbx_slice"} {
        lappend eco_register_pins $pin
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbx_slice"} {
        lappend eco_slice_pins [get_pins [$inst getName]/core_clk]
    }
}
proc eco_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set tap_delays {}
foreach inst [$block getInsts] {
    if {[regexp {^tap_delay_(\d+)$} [$inst getName] -> index]} {
        lappend tap_delays [list $index $inst]
    }
}
set tap_target [expr {[eco_mean_arrival $eco_slice_pins] + $::env(TOP_SLICE_CENTRE)}]
set tap_early  ""
set tap_late   ""
foreach pin $eco_register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$tap_early eq "" || $arrival < $tap_early} {
        set tap_early $arrival
    }
    if {$tap_late eq "" || $arrival > $tap_late} {
        set tap_late $arrival
    }
}
set tap_centre [expr {($tap_early + $tap_late) / 2.0}]
set tap_start  $tap_centre
set tap_removed 0
foreach entry [lsort -integer -decreasing -index 0 $tap_delays] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set step [expr {[get_property [get_pins $name/Y] arrival_max_rise] - \
                    [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$tap_centre - $tap_target <= $step / 2} {
        break
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$input getSigType] ne "CLOCK" || [$output getSigType] ne "CLOCK"} {
        utl::error FLW 998 "ECO: tap delay buffer $name is not on clock nets."
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set tap_centre [expr {$tap_centre - $step}]
    incr tap_removed
    utl::info FLW 999 [format "ECO: tap delay buffer %s taken out (%.1f ps)." $name $step]
}
utl::info FLW 999 [format "ECO: tap delay, %d of %d buffers taken out, centre of the top registers' span %.1f ps to about %.1f ps, target %.1f ps." \
    $tap_removed [llength $tap_delays] $tap_start $tap_centre $tap_target]

# --------------------------------------------------------------------------
# Early leaves
# --------------------------------------------------------------------------
# A leaf net whose first register comes more than TOP_LEAF_LEAD before the
# mean of the top's registers gets LVT delay buffers between its driver and
# its registers, one at a time. The tree builder left one clock gate's
# eight registers 60 ps before that mean and 17 ps ahead of every other
# leaf on A0, which set the flat skew of 100.6 ps (run mbx_top_signoff_11).
set leaf_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set register_mean [eco_mean_arrival $eco_register_pins]
set leaf_bound    [expr {$register_mean - $::env(TOP_LEAF_LEAD)}]
set leaves {}
foreach pin $eco_register_pins {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set leaf_added 0
dict for {net_name pins} $leaves {
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    if {$early >= $leaf_bound} {
        continue
    }
    set net    [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^clk_(trunk_\d+|root|h1_\w+|h2_\d+)$} [$driver getName]]} {
        utl::warn FLW 979 [format "ECO: leaf %s of the held trunk starts at %.1f ps, not delayed." $net_name $early]
        continue
    }
    lassign [$driver getLocation] x y
    set start $early
    set added 0
    while {$early < $leaf_bound && $added < 3} {
        incr leaf_added
        incr added
        set name   leaf_delay_$leaf_added
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net   $output
        set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    }
    utl::info FLW 978 [format "ECO: leaf %s, %d delay buffers, first register %.1f ps to %.1f ps, bound %.1f ps." \
        $net_name $added $start $early $leaf_bound]
}
utl::info FLW 978 [format "ECO: early leaves, %d delay buffers, registers' mean %.1f ps, bound %.1f ps." \
    $leaf_added $register_mean $leaf_bound]

# Slew and load first, on the extracted wire. The scan enable tree is held
# against setup repair, and freed only for this step.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] top_scan_enable_nets.tcl]
scan_enable_hold_tree 0
repair_design -verbose
scan_enable_hold_tree 1

# repair_design can leave a long wire's driver over the slew limit without
# a change (u_upd_xbar/g_output[4].u_tx/_163_ at 337 ps in run
# mbx_top_b0_signoff_1). Such an inverter or buffer gets the smallest size
# of its family with at least twice its drive.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set upsized {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst in $upsized} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> family size fast corner]} {
            utl::warn FLW 996 "ECO: $pin_name over the slew limit, driver $master not sized."
            continue
        }
        set sizes [expr {$family eq "INV" ? {3 4 5 6 8 11 13} : {2 3 4 5 6 8 10 12 16 24}}]
        set bigger ""
        foreach candidate $sizes {
            if {$candidate < 2 * $size} {
                continue
            }
            foreach suffix [list $fast [expr {$fast eq "f" ? "" : "f"}]] {
                set found [[ord::get_db] findMaster ${family}x${candidate}${suffix}_$corner]
                if {$found ne "NULL" && $bigger eq ""} {
                    set bigger $found
                }
            }
            if {$bigger ne ""} {
                break
            }
        }
        if {$bigger eq ""} {
            utl::warn FLW 994 "ECO: no larger cell than $master for $pin_name."
            continue
        }
        replace_cell [get_cells -of_objects $driver] [$bigger getName]
        lappend upsized $inst
        utl::info FLW 995 "ECO: [$inst getName] $master -> [$bigger getName] for the slew at $pin_name."
    }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set locked {}
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# New cells stay out of the two rows along the north and south die edges.
# Their shared outer rail has no strap via wherever a margin strap is cut
# back from a port stub (below), so over a slice's port row it is fed only
# along the rail. The hold buffers that round 1 put there drew VDD 2.05%
# low at the north edge over slice 2 (run mbx_top_signoff_11).
set row_boxes [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set edge_blockages {}
foreach rows [list [lrange $row_boxes 0 1] [lrange $row_boxes end-1 end]] {
    set x_min [tcl::mathfunc::min {*}[lmap box $rows {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $rows {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $rows {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $rows {lindex $box 3}]]
    lappend edge_blockages [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
}
utl::info FLW 977 [format "ECO: new cells kept out of the edge rows %.3f to %.3f um and %.3f to %.3f um." \
    {*}[lmap value [list [lindex $row_boxes 0 1] [lindex $row_boxes 1 3] \
        [lindex $row_boxes end-1 1] [lindex $row_boxes end 3]] {expr {$value / double([$block getDefUnits])}}]]
# New and resized cells keep a site clear on either side. The first ECO run
# stopped in detailed route on a flop's scan input without an access point
# (DRT-1231, run mbx_top_eco_1), a pin-access failure that abutting ECO
# cells can cause.
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Held from here to the global route. Placement checks count special wires
# on the lower layers as blockages over the cells beside them.
eco_pin_access
eco_hold_clock_nets

# --------------------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------------------
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
    }
    if {[$net isSpecial]} {
        utl::error FLW 989 "ECO: the repair changed the held trunk net $name."
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
utl::info FLW 970 "ECO: $touched nets lose their wires and are routed again."

# --------------------------------------------------------------------------
# Margin straps over port stubs
# --------------------------------------------------------------------------
# Where a port stub on the south or north edge lies under the end of a
# margin M5 strap, the strap's via to the M6 edge strap stands 72 nm past
# the stub, and the router's access to the stub breaks the end-of-line and
# spacing rules there (21 markers in run mbx_top_route_4). Such a strap end
# is cut back to its first rail via at least 0.3 um past the stub, and the
# vias below that point are taken out. The edge strap stays fed by the
# other straps.
set die        [$block getDieArea]
set clearance  [expr {round(0.3 * [$block getDefUnits])}]
set cut_straps 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$pin_box yMin] == [$die yMin]} {
                set side south
                set stub_end [$pin_box yMax]
            } elseif {[$pin_box yMax] == [$die yMax]} {
                set side north
                set stub_end [$pin_box yMin]
            } else {
                continue
            }
            foreach net_name {VDD VSS} {
                foreach swire [[$block findNet $net_name] getSWires] {
                    set boxes [$swire getWires]
                    foreach box $boxes {
                        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                            continue
                        }
                        if {[$box xMin] >= [$pin_box xMax] || [$box xMax] <= [$pin_box xMin]} {
                            continue
                        }
                        if {$side eq "south"} {
                            set gap [expr {[$box yMin] - $stub_end}]
                        } else {
                            set gap [expr {$stub_end - [$box yMax]}]
                        }
                        if {$gap < 0 || $gap >= $clearance} {
                            continue
                        }

                        # First rail via of the strap beyond the clearance
                        set cut ""
                        foreach via $boxes {
                            if {![$via isVia] || ![string match VIA45* [[$via getBlockVia] getName]]} {
                                continue
                            }
                            if {[$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]} {
                                continue
                            }
                            if {$side eq "south" && [$via yMin] >= $stub_end + $clearance} {
                                if {$cut eq "" || [$via yMin] < $cut} {
                                    set cut [$via yMin]
                                }
                            } elseif {$side eq "north" && [$via yMax] <= $stub_end - $clearance} {
                                if {$cut eq "" || [$via yMax] > $cut} {
                                    set cut [$via yMax]
                                }
                            }
                        }
                        if {$cut eq ""} {
                            utl::warn FLW 975 "ECO: no rail via on the $net_name strap over [$bterm getName], strap kept."
                            continue
                        }

                        # Vias between the strap end and the cut
                        foreach via $boxes {
                            if {![$via isVia] || [$via xMax] <= [$box xMin] || [$via xMin] >= [$box xMax]} {
                                continue
                            }
                            if {($side eq "south" && [$via yMax] <= $cut && [$via yMin] >= [$box yMin]) ||
                                ($side eq "north" && [$via yMin] >= $cut && [$via yMax] <= [$box yMax])} {
                                odb::dbSBox_destroy $via
                            }
                        }
                        if {$side eq "south"} {
                            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $cut \
                                [$box xMax] [$box yMax] [$box getWireShapeType]
                        } else {
                            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
                                [$box xMax] $cut [$box getWireShapeType]
                        }
                        odb::dbSBox_destroy $box
                        incr cut_straps
                        break
                    }
                }
            }
        }
    }
}
utl::info FLW 976 "ECO: $cut_straps margin strap ends cut back from port stubs."

# --------------------------------------------------------------------------
# Nets with router markers
# --------------------------------------------------------------------------
# The flow's router stops with a few markers left. Every signal net named
# in its last report is routed again.
set rerouted [eco_unroute_nets [eco_marked_nets $::env(ECO_SOURCE_DRC)]]
utl::info FLW 971 "ECO: $rerouted nets with router markers are routed again."

global_route -end_incremental -congestion_report_file $eco_dir/congestion_eco.rpt
eco_release_clock_nets

# The route runs in a process of its own (top_eco_droute.tcl), because the
# router keeps the design that it first read, and B0's pin access here read
# the trunk as plain wires.
write_db $eco_dir/eco_repaired.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
