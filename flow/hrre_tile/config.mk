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
