# ==========================================================================
# post_cts.tcl -- port budgets on the built tree, then timing repair
# ==========================================================================

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired with 10 ps in hand. Detailed placement and a fresh
# reading of the port budgets took up to 5 ps from a repair to zero, on
# scan_en into the clock gates' test enables.
repair_timing_helper -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
