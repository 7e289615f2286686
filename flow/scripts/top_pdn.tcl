# ==========================================================================
# top_pdn.tcl -- top power grid and slice supply drops
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Band and margins
# --------------------------------------------------------------------------
# M1 and M2 rails under the rows, M5 and M6 straps up to M7. M6 straps are
# kept sparse because M4 and M6 carry the links across the band.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# --------------------------------------------------------------------------
# M7 straps and the M8/M9 mesh over the whole die
# --------------------------------------------------------------------------
# M7 runs over the slices, which block only M1 to M6, and drops onto their
# M6 supply straps. M8 and M9 carry power only and are fed from the bumps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 4.000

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
define_pdn_grid -name slice -macro -cells mbx_slice -voltage_domains CORE \
    -halo {0.0 0.0 0.0 0.0}

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
