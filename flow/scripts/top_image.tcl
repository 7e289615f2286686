# ==========================================================================
# top_image.tcl -- picture of the placed top
# ==========================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# Cells, slices and pins, without the power grid
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Misc/Detailed view" true] \
    -display_option [list "Misc/Scale bar" true] \
    $::env(IMAGE_FILE)
