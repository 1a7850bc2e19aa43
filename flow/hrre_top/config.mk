# ============================================================================
# config.mk
# Layout settings of the renderer top level
# ============================================================================

# M8 and M9 are left to the power grid.
hrre_top_MIN_ROUTING_LAYER = M2
hrre_top_MAX_ROUTING_LAYER = M7

# The tiles set the die, so no utilization sizes it. The top's cells fill
# about a fifth of the free core, and the placer packs each cluster to this
# density.
hrre_top_UTILIZATION       =
hrre_top_PLACE_DENSITY     = 0.60

# The tiles' chains run port to tile pin in the RTL, so the top stitches
# only its own four.
hrre_top_SCAN_CHAINS       = 24 25 26 27
