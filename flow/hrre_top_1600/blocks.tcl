# ============================================================================
# blocks.tcl
# Grade 1600 top: the release's tile and macro placement
# ============================================================================

source flow/hrre_top/blocks.tcl
