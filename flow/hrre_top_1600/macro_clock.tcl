# ============================================================================
# macro_clock.tcl
# Grade 1600 top: the release's macro clock branch
# ============================================================================

source flow/hrre_top/macro_clock.tcl
