# ==========================================================================
# slice_global_place.tcl -- scan chains and checks after global placement
# ==========================================================================

set slice_scripts [file dirname [info script]]
source $slice_scripts/slice_scan_chains.tcl
source $slice_scripts/place_checks.tcl
