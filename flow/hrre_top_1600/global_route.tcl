# ============================================================================
# global_route.tcl
# Grade 1600 top: the release's trial global route
# ============================================================================

source flow/hrre_top/global_route.tcl
