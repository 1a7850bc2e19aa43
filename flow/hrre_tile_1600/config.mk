# ============================================================================
# config.mk
# Layout settings of the grade 1600 tile
# ============================================================================

hrre_tile_1600_MIN_ROUTING_LAYER = M2
hrre_tile_1600_MAX_ROUTING_LAYER = M5

# The outline is the release's, frozen in its outline script, where the
# utilization only bounds the scan netlist that may enter it (3 points
# above this figure). The netlist for 625 ps is about 9% larger than the
# release's, so its bound is 75% of the frozen core.
hrre_tile_1600_UTILIZATION       = 0.72
hrre_tile_1600_PLACE_DENSITY     = $(hrre_tile_PLACE_DENSITY)

# ---------------------------------------------------------------- flavours
# LVT throughout. Setup repair alone may choose SLVT, on failing paths, and
# stops short of the specification's 25% of the tile's cells.
hrre_tile_1600_VT                = L
hrre_tile_1600_REPAIR_VT         = SL
hrre_tile_1600_REPAIR_VT_SHARE   = 0.24

# ---------------------------------------------------------------- clock tree and repair
# 5% of 625 ps is 31 ps around the mean for the port registers.
hrre_tile_1600_CLOCK_SKEW        = 20
hrre_tile_1600_SETUP_MARGIN      = 0
hrre_tile_1600_HOLD_MARGIN       = $(hrre_tile_HOLD_MARGIN)

# ---------------------------------------------------------------- spares
# A complete spare group within 15 um of every cell of the tile, which a
# grid of 2 by 4 groups gives.
hrre_tile_1600_SPARE_RADIUS      = 15
hrre_tile_1600_SPARE_GROUPS      = 8
hrre_tile_1600_SPARE_REGION      = tile
