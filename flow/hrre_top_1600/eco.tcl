# ============================================================================
# eco.tcl
# Grade 1600 top: the release's macro clock head sizing
# ============================================================================

# Base B's tile clocks its line-buffer registers about 20 ps earlier than
# release 1.2's, which leaves the release's five head sizes either side of
# the window, so the sizes between them are tried too.
set head_sizes {12f 8 6f 5 4f 4 3 2}
source flow/hrre_top/eco.tcl
