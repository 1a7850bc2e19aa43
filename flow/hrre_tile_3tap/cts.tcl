# ============================================================================
# cts.tcl
# Derivative tile: shift-mode scan_in budget for hold repair
# ============================================================================

# The repairs read the functional constraints, which hold scan_in at 0 ps,
# while the shift constraints let it arrive 25 ps ahead of the tile's mean
# clock. The repairs of this stage take the shift budget.
set_input_delay {*}[at_mean_arrival core_clk] -min -25 [get_ports scan_in*]
