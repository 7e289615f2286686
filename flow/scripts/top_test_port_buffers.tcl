# ==========================================================================
# top_test_port_buffers.tcl -- repeaters on the long test-port wires
# ==========================================================================

# The test ports sit on the west edge, while the chains of the eastern
# slices start and end at the slices' band edges up to 450 um away. The
# slice's timing view has no arc at its scan pins in the functional mode, so
# the top's repair never sees these wires: flat timing read 510 ps on the
# unbuffered wire from scan_in[6] to slice 3 (run check_final_2). Each test
# port wire longer than one step gets a repeater at every step along its
# path, which runs along the band at the port's height and then straight to
# the far pin.
set block           [ord::get_db_block]
set dbu             [$block getDefUnits]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set repeater_step   [expr {round(120.0 * $dbu)}]
if {$repeater_master eq "NULL"} {
    utl::error FLW 990 "Test port repeaters: BUFx4f_ASAP7_75t_R not found."
}

# Location of a pin of the net: an instance pin or the port itself
proc test_port_pin_xy {pin} {
    if {[string match *dbBTerm* $pin]} {
        lassign [$pin getFirstPinLocation] found x y
    } else {
        lassign [$pin getAvgXY] found x y
    }
    if {!$found} {
        utl::error FLW 991 "Test port repeaters: a pin of [[$pin getNet] getName] has no place."
    }
    return [list $x $y]
}

# The wire behind the port's own buffer, if the port has one
proc test_port_wire {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {[$bterm getIoType] eq "INPUT"} {
                return [[$inst findITerm Y] getNet]
            }
            return [[$inst findITerm A] getNet]
        }
    }
    return $net
}

# Point at distance s along the path from (xd, yd) to (xl, yl). The path runs
# in x at the height of its port side end, and in y at the other end.
proc test_port_point {xd yd xl yl s port_at_driver} {
    set dx [expr {abs($xl - $xd)}]
    set dy [expr {abs($yl - $yd)}]
    set sx [expr {$xl >= $xd ? 1 : -1}]
    set sy [expr {$yl >= $yd ? 1 : -1}]
    if {$port_at_driver} {
        if {$s <= $dx} {
            return [list [expr {$xd + $sx * $s}] $yd]
        }
        return [list $xl [expr {$yd + $sy * ($s - $dx)}]]
    }
    if {$s <= $dy} {
        return [list $xd [expr {$yd + $sy * $s}]]
    }
    return [list [expr {$xd + $sx * ($s - $dy)}] $yl]
}

set repeaters 0
set wires     0
set longest   0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set net  [test_port_wire $bterm]
    set port_at_driver [expr {[$bterm getIoType] eq "INPUT"}]

    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set driver $term
        } else {
            lappend loads $term
        }
    }
    if {$driver eq ""} {
        utl::error FLW 992 "Test port repeaters: [$net getName] of port $name has no driver."
    }
    lassign [test_port_pin_xy $driver] xd yd

    foreach load $loads {
        lassign [test_port_pin_xy $load] xl yl
        set length [expr {abs($xl - $xd) + abs($yl - $yd)}]
        set longest [expr {max($longest, $length)}]
        set count [expr {int(ceil(double($length) / $repeater_step))}]
        if {$count < 2} {
            continue
        }
        incr wires
        # Repeaters from the load back to the driver, each driving the last
        set current $load
        for {set i [expr {$count - 1}]} {$i >= 1} {incr i -1} {
            lassign [test_port_point $xd $yd $xl $yl [expr {$length * $i / $count}] $port_at_driver] x y
            set buffer_name "test_port_rep_${repeaters}"
            set buffer [odb::dbInst_create $block $repeater_master $buffer_name]
            set out    [odb::dbNet_create $block ${buffer_name}_out]
            $current disconnect
            $current connect $out
            [$buffer findITerm Y] connect $out
            [$buffer findITerm A] connect $net
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            set current [$buffer findITerm A]
            incr repeaters
        }
    }
}
utl::info FLW 993 [format "Test port repeaters: %d on %d wires, longest wire %.1f um." \
    $repeaters $wires [expr {$longest / double($dbu)}]]
