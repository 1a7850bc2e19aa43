# ============================================================================
# cts.tcl
# Derivative top: the release's scan crossings and gate buffers
# ============================================================================

source flow/hrre_top/cts.tcl
