# ============================================================================
# detail_route.tcl
# Detailed route, rule check and extracted timing
# ============================================================================

set design_input $::env(BUILD_DIR)/8_groute.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl

# ---------------------------------------------------------------- route
detailed_route -output_drc $reports/9_droute_drc.rpt -verbose 1
set route_violations [drt::detailed_route_num_drvs]

# Extraction drops the router's patches from the database, so the database
# is written before it.
write_db $build/9_droute.odb

# ---------------------------------------------------------------- rule check
drt::check_drc -output_file $reports/9_droute_check.rpt
set channel [open $reports/9_droute_check.rpt]
set check_violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# ---------------------------------------------------------------- extraction
# ASAP7's rules hold one model, so one file serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_droute.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_droute.spef
}

# ---------------------------------------------------------------- reports
write_paths 9_droute
report_wire_length -summary -detailed_route > $reports/9_wire_length.rpt
write_summary 9_droute [concat \
  [list "route violations" $route_violations \
        "check violations" $check_violations] \
  [timing_figures] [clock_figures] [cell_figures]]
