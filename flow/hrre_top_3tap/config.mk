# ============================================================================
# config.mk
# Layout settings of the derivative 3T top level
# ============================================================================

# M8 and M9 are left to the power grid.
hrre_top_3tap_MIN_ROUTING_LAYER = M2
hrre_top_3tap_MAX_ROUTING_LAYER = M7

# The tiles set the die, so no utilization sizes it.
hrre_top_3tap_UTILIZATION       =
hrre_top_3tap_PLACE_DENSITY     = $(hrre_top_PLACE_DENSITY)
hrre_top_3tap_SCAN_CHAINS       = $(hrre_top_SCAN_CHAINS)

# ---------------------------------------------------------------- flavours
hrre_top_3tap_VT                = L

# ---------------------------------------------------------------- clock tree and repair
hrre_top_3tap_CLOCK_SKEW        = $(hrre_top_CLOCK_SKEW)
hrre_top_3tap_SETUP_MARGIN      = $(hrre_top_SETUP_MARGIN)
hrre_top_3tap_HOLD_MARGIN       = $(hrre_top_HOLD_MARGIN)

# ---------------------------------------------------------------- GDS
hrre_top_3tap_GDS_ALLOW_EMPTY   = $(hrre_top_GDS_ALLOW_EMPTY)

# ---------------------------------------------------------------- spares
hrre_top_3tap_SPARE_RADIUS      = 20
hrre_top_3tap_SPARE_GROUPS      = 68
