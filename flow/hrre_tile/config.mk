# ============================================================================
# config.mk
# Layout settings of the renderer tile
# ============================================================================

# M1 carries the cells' pins and rails, so signal routing starts on M2.
hrre_tile_MIN_ROUTING_LAYER = M2
hrre_tile_MAX_ROUTING_LAYER = M5

# Port buffers and the scan_en tree add about 4% of area at placement, so
# the outline is sized at 67% of the scan netlist to place near 70%.
hrre_tile_UTILIZATION       = 0.67
hrre_tile_PLACE_DENSITY     = 0.74

# ---------------------------------------------------------------- clock tree and repair
# The registers on port paths must clock within 5% of the period (35 ps) of
# the mean arrival, so the tree may spend at most 20 ps of skew on timing.
hrre_tile_CLOCK_SKEW        = 20

# Setup needs no margin in the tile, which keeps its clock tree and so the
# macro clock offset at the top as they are.
hrre_tile_SETUP_MARGIN      = 0

# Hold is repaired to a margin, since flat timing across the top read the
# tile's hold paths 4 to 6 ps worse than the tile alone.
hrre_tile_HOLD_MARGIN       = 10
