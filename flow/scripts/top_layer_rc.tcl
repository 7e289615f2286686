# ==========================================================================
# top_layer_rc.tcl -- layer parasitics of the top, M8 and M9 included
# ==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021) now that the mesh lies on them. These are the values
# of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
