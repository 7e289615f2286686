# ==========================================================================
# slice_global_place.tcl -- scan chains, spares and checks after placement
# ==========================================================================

set slice_scripts [file dirname [info script]]
source $slice_scripts/slice_scan_chains.tcl
source $slice_scripts/spare_cells.tcl
source $slice_scripts/place_checks.tcl
