# ============================================================================
# config.mk
# Layout settings of the derivative 3T tile
# ============================================================================

hrre_tile_3tap_MIN_ROUTING_LAYER = M2
hrre_tile_3tap_MAX_ROUTING_LAYER = M5

# The outline is sized from the synthesized netlist with its scan twins, at
# the release's 67%, since port buffers and the scan_en tree add about
# 4% of area at placement and the tile must place near 70%.
hrre_tile_3tap_UTILIZATION       = 0.67
hrre_tile_3tap_PLACE_DENSITY     = $(hrre_tile_PLACE_DENSITY)

# ---------------------------------------------------------------- flavours
hrre_tile_3tap_VT                = L

# ---------------------------------------------------------------- clock tree and repair
# 5% of 709 ps is 35 ps around the mean for the port registers.
hrre_tile_3tap_CLOCK_SKEW        = $(hrre_tile_CLOCK_SKEW)
hrre_tile_3tap_SETUP_MARGIN      = $(hrre_tile_SETUP_MARGIN)
hrre_tile_3tap_HOLD_MARGIN       = $(hrre_tile_HOLD_MARGIN)

# ---------------------------------------------------------------- spares
hrre_tile_3tap_SPARE_RADIUS      = 15
hrre_tile_3tap_SPARE_GROUPS      = 6
hrre_tile_3tap_SPARE_REGION      = tile
