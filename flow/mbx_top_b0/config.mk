# ==========================================================================
# config.mk -- ORFS settings of the B0 top
# ==========================================================================

# B0 is the A0 top with the east strip given up, built from the same RTL,
# slice views and scripts. Only the geometry below differs.
include $(dir $(DESIGN_CONFIG))../mbx_top/config.mk

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The channels narrow from 10 um to 4 um (4.008 um on the M5 grid) and the
# east margin from 16 um to 8.719 um, so that the die is 95% of A0's width.
# Slice column k then sits 6k um west of its A0 place, and the pin script
# adds that move back to place every north and south port at its A0 x.
export TOP_CHANNEL      = 4.0
export TOP_EAST_MARGIN  = 8.719
export TOP_COLUMN_SHIFT = 6.0

export DIE_AREA  = 0 0 480.343 314.55
export CORE_AREA = 0 0 480.343 314.55

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# Pin access is computed before the trunk is held, since B0's router stopped
# writing its own pin access back with the trunk held (DRT-0300, run
# mbx_top_b0_eco_3).
export ECO_PIN_ACCESS = separate
