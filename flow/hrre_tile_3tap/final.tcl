# ============================================================================
# final.tcl
# Derivative tile: line-buffer clock report in the top's drive
# ============================================================================

# The top's clock tree gives each tile's clk pin an edge of about 18 ps at
# SS, sharper than the 22 ps of the constraints' BUFx4, and the tile's
# line-buffer registers then clock about 2 ps sooner. The report takes a
# BUFx5, whose edge at the pin matches the top's, so that the top sizes the
# macro clock branch against the delay that flat timing measures.
set_driving_cell -lib_cell BUFx5_ASAP7_75t_$primary -pin Y [get_ports clk]
source flow/hrre_tile/final.tcl
