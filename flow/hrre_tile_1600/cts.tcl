# ============================================================================
# cts.tcl
# Grade 1600 tile: shift-mode scan_in budget for hold repair
# ============================================================================

# The scan-shift constraints let scan_in arrive 20 ps ahead of the tile's
# mean clock, while the functional ones that the repairs read hold it at
# 0 ps. The repairs of this stage take the shift budget, which sign-off
# otherwise found met by less than 0.1 ps at FF.
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports scan_in*]
