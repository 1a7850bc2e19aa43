# ============================================================================
# flat_parasitics.tcl
# Placement-estimated SPEF of one level
# ============================================================================

source flow/kit.tcl

# ---------------------------------------------------------------- design
foreach lib [concat [cell_libs ss] $macro_lib] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The constraints tell the clock nets apart, which are priced on their own
# layers. Ideal clock nets get no estimate, so the clocks are propagated
# here and the file still serves once a tree exists.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ---------------------------------------------------------------- estimate
estimate_parasitics -placement -spef_file $::env(SPEF)
