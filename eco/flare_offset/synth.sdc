# ============================================================================
# synth.sdc
# Synthesis bound of the flare sum, added to the functional mode's SDC
# ============================================================================

# ---------------------------------------------------------------- flare sum
# The active flare copy launches from a gate that the ECO hangs on a leaf of
# the released tree, about 110 ps after the output port registers clock,
# and synthesis sees ideal clocks. Its sum into out_data is therefore built
# for the cycle less that lateness and the port register's setup. The bound
# is tighter than the cycle, binds synthesis alone and is no sign-off
# constraint.
set_max_delay 450 -from [get_cells {u_out_format.flare_active*}] -to [get_cells {u_out_format.out_data*}]
