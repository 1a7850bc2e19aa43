# ============================================================================
# final.tcl
# Grade 1600 tile: the release's line-buffer clock report
# ============================================================================

source flow/hrre_tile/final.tcl
