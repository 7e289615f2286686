# ==========================================================================
# config.mk -- flow settings with routing above the slice limit
# ==========================================================================

export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
