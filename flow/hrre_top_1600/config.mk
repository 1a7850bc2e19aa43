# ============================================================================
# config.mk
# Layout settings of the grade 1600 top level
# ============================================================================

hrre_top_1600_MIN_ROUTING_LAYER = M2
hrre_top_1600_MAX_ROUTING_LAYER = M7
hrre_top_1600_UTILIZATION       =
hrre_top_1600_PLACE_DENSITY     = $(hrre_top_PLACE_DENSITY)
hrre_top_1600_SCAN_CHAINS       = $(hrre_top_SCAN_CHAINS)

# ---------------------------------------------------------------- flavours
hrre_top_1600_VT                = L
hrre_top_1600_REPAIR_VT         = SL
hrre_top_1600_REPAIR_VT_SHARE   = 0.24

# ---------------------------------------------------------------- clock tree and repair
hrre_top_1600_CLOCK_SKEW        = $(hrre_top_CLOCK_SKEW)
hrre_top_1600_SETUP_MARGIN      = $(hrre_top_SETUP_MARGIN)
hrre_top_1600_HOLD_MARGIN       = $(hrre_top_HOLD_MARGIN)

# ---------------------------------------------------------------- GDS
hrre_top_1600_GDS_ALLOW_EMPTY   = $(hrre_top_GDS_ALLOW_EMPTY)

# ---------------------------------------------------------------- spares
# A complete spare group within 20 um of every cell of the top. The grid
# and the channels beside the macro stacks take about 88 groups.
hrre_top_1600_SPARE_RADIUS      = 20
hrre_top_1600_SPARE_GROUPS      = 80
