# ==========================================================================
# mbx_top.flow.sdc -- implementation constraints, scan enable left free
# ==========================================================================

# The functional constraints with scan_en left free, so that placement and
# repair also see the scan shift paths at the functional period.
set scan_en_free 1

source constraints/mbx_top.func.sdc
source constraints/mbx_top.ideal.sdc
