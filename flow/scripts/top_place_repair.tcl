# ==========================================================================
# top_place_repair.tcl -- setup repair of the placed top
# ==========================================================================

# The crossbar's arbitration paths are long in logic, and repair_design
# mends only slew and load. Setup is repaired here with ideal clocks, ahead
# of legalization, so that the clock tree starts from a placement that
# meets the period. Hold waits for the tree.
repair_timing_helper -setup
