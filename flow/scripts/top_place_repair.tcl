# ==========================================================================
# top_place_repair.tcl -- setup repair of the placed top
# ==========================================================================

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
# The tree is built after global placement and its long nets are buffered by
# the slew repair before this hook. From here on it is held as it is.
source [file join [file dirname [info script]] top_scan_enable_nets.tcl]
scan_enable_hold_tree 1

# --------------------------------------------------------------------------
# Test port wires
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] top_test_port_buffers.tcl]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------
# The crossbar's arbitration paths are long in logic, and repair_design
# mends only slew and load. Setup is repaired here with ideal clocks, ahead
# of legalization, so that the clock tree starts from a placement that
# meets the period. Hold waits for the tree.
repair_timing_helper -setup
