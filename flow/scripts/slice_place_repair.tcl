# ==========================================================================
# slice_place_repair.tcl -- setup repair before detailed placement
# ==========================================================================

# The resizer buffers scan_en for slew and capacitance only, so its tree to
# 4,900 scan flops and 330 clock gates missed the 400 ps inside the slice
# by 2 to 77 ps from one placement to the next. Setup is repaired here, and
# the detailed placement that follows legalizes the changes.
estimate_parasitics -placement
repair_timing_helper -setup
