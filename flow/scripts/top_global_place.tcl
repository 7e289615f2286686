# ==========================================================================
# top_global_place.tcl -- scan chains and spares after global placement
# ==========================================================================

set top_scripts [file dirname [info script]]
source $top_scripts/top_scan_chains.tcl
source $top_scripts/spare_cells.tcl
