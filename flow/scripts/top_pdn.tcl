# ==========================================================================
# top_pdn.tcl -- top power grid and slice supply drops
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Slice supply pins
# --------------------------------------------------------------------------
# The M8 pairs repeat at the slices' M6 pin pitch, at the offset that puts
# each M8 strap nearest to the slice pins of its net in both slice rows.
# This keeps the M7 run from V7 down to V6 short. The two rows sit at
# different phases of the pitch, so a pin can still be 1.4 um off.
set slice_master [[ord::get_db] findMaster mbx_slice]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [$slice_master getHeight]
set mesh_pitch   5.4

# Pin phases of every slice
set pin_phases {VDD {} VSS {}}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} {
        continue
    }
    set origin_y [[$inst getBBox] yMin]
    foreach net {VDD VSS} {
        foreach mpin [[$slice_master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    continue
                }
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                switch [$inst getOrient] {
                    R0      { set y [expr {$origin_y + $centre}] }
                    MX      { set y [expr {$origin_y + $slice_height - $centre}] }
                    default { utl::error FLW 980 "slice [$inst getName] has orientation [$inst getOrient]" }
                }
                set phase [expr {fmod($y / double($dbu), $mesh_pitch)}]
                if {[lsearch -real -exact [dict get $pin_phases $net] $phase] < 0} {
                    dict lappend pin_phases $net $phase
                }
            }
        }
    }
}
if {[llength [dict get $pin_phases VDD]] == 0} {
    utl::error FLW 981 "no M6 supply pins found on the slices"
}

# Best M8 offset, in 1 nm steps
set steps     [expr {round($mesh_pitch * 1000)}]
set m8_offset 0.0
set m8_worst  $mesh_pitch
for {set step 0} {$step < $steps} {incr step} {
    set vdd_y [expr {$step * $mesh_pitch / $steps}]
    set worst 0.0
    foreach net {VDD VSS} strap_y [list $vdd_y [expr {$vdd_y + $mesh_pitch / 2}]] {
        foreach phase [dict get $pin_phases $net] {
            set gap [expr {fmod(abs($strap_y - $phase), $mesh_pitch)}]
            set worst [expr {max($worst, min($gap, $mesh_pitch - $gap))}]
        }
    }
    if {$worst < $m8_worst} {
        set m8_worst  $worst
        set m8_offset $vdd_y
    }
}
puts [format "M8 pairs at %.3f um offset, slice pins up to %.3f um away" $m8_offset $m8_worst]

# --------------------------------------------------------------------------
# Band and margins
# --------------------------------------------------------------------------
# M1 and M2 rails under the rows, M5 and M6 straps up to M7. M6 straps are
# kept sparse because M4 and M6 carry the links across the band, and M7
# keeps nine tenths of its tracks for signals.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.000

# --------------------------------------------------------------------------
# M8 and M9 mesh
# --------------------------------------------------------------------------
# Both layers carry power only. Straps of 1.7 um stay under the 1.805 um
# at which the LEF asks for two cuts, and 1 um is its spacing for wide
# straps. M9 keeps a strap of each net under every bump feed point (VSS at
# 4.0 um and VDD at 6.6 um, plus multiples of 21.6 um).
add_pdn_stripe -grid top -layer M8 -width 1.700 -spacing 1.000 -pitch $mesh_pitch \
    -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.700 -spacing 1.000 -pitch $mesh_pitch \
    -offset 3.950 -starts_with GROUND

# Connections
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45, and
# its V8 arrays break the GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------
# Each slice gets its own M7 pairs at the M6 pin pitch across its whole
# width, with one pair astride the slice's centre line. pdngen starts the
# pairs at the offset, so the offset is taken modulo the pitch. The drop
# analysis feeds a slice at the middle of each M6 pin, so the current of a
# whole pin passes the nearest V6 arrays. The halo keeps the band's M5 to
# M7 straps 0.5 um from the slices' side edges and 0.3 um from their band
# edges. Rails follow the rows, which stop two rows short of the slices. A
# band strap cut 0.5 um from a band edge ended 17 nm short of the first
# row's outer rail, so that rail had no via in the band and was fed only
# from the margins (VSS drop 2.15% beside slice 4, run mbx_top_signoff_2);
# at 0.3 um each strap reaches that rail and the strap still ends over
# 0.5 um from the slice pins.
define_pdn_grid -name slice -macro -cells mbx_slice -voltage_domains CORE \
    -halo {0.5 0.3 0.5 0.3}

add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.352 -pitch $mesh_pitch \
    -offset [expr {fmod($slice_width / 2 - 0.448, $mesh_pitch)}] -starts_with GROUND

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}
