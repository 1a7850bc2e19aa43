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

# ---------------------------------------------------------------- clock tree and repair
# The top's port registers lie up to 445 um apart, in both strips and the
# centre column, and must clock within 35 ps of the mean arrival.
hrre_top_CLOCK_SKEW        = 30

# Setup is repaired to a margin, since the flow's extraction and flat timing
# read the reduction's paths up to 20 ps worse than sign-off's own.
hrre_top_SETUP_MARGIN      = 10

# Hold is repaired to the tile's margin. The line-buffer macros' own 50 ps
# of hold at every corner comes from their Liberty view.
hrre_top_HOLD_MARGIN       = 10

# ---------------------------------------------------------------- GDS
# The kit's line-buffer register file has no layout, and sign-off takes a
# macro without one as a black box.
hrre_top_GDS_ALLOW_EMPTY   = fakeregfile_128x64
