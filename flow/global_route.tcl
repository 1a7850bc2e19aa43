# ============================================================================
# global_route.tcl
# Global route, repair on routed estimates, congestion report
# ============================================================================

set design_input $::env(BUILD_DIR)/7_cts.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl
source flow/repair.tcl

# ---------------------------------------------------------------- route
# A quarter of each layer's tracks is kept back for pin access and vias.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25
with_output_to_variable route_log {
  global_route -congestion_report_file $reports/8_congestion.rpt -verbose
}
puts $route_log
estimate_parasitics -global_routing

set routed_setup [worst_slack -max -corner ss]
set routed_hold  [worst_slack -min -corner ff]

# ---------------------------------------------------------------- repair
# Repairs on the routed estimates are routed again incrementally. Hold is
# repaired with scan_en free, as after the tree.
global_route -start_incremental
repair_design
repair_setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# ---------------------------------------------------------------- reports
# The total line of the final congestion table ends with the overflow.
set overflow ""
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow "$total ($horizontal horizontal, $vertical vertical)"
  }
}

write_paths 8_groute
report_wire_length -summary -global_route > $reports/8_wire_length.rpt
write_summary 8_groute [concat \
  [list "overflow" $overflow \
        "routed setup wns ss (ps)" [format %.1f $routed_setup] \
        "routed hold wns ff (ps)"  [format %.1f $routed_hold]] \
  [timing_figures] [clock_figures] [cell_figures]]

report_design_area
write_db $build/8_groute.odb
