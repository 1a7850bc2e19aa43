# ============================================================================
# views.tcl
# Abstract or one corner's timing view of a level
# ============================================================================

# VIEW is lef or a corner tag. Each timing view is written in a session that
# loads its own corner alone, since with several corners loaded every view
# takes the slow corner's clock-to-output delays.
set view         $::env(VIEW)
set source       $::env(BUILD_DIR)/$::env(VIEW_SOURCE)
set design_input $source.odb
set views        $::env(BUILD_DIR)/views
if {$view ne "lef"} { set ::env(CORNERS) [string tolower $view] }

# A routed source comes with its clock tree and its extracted parasitics.
set routed [file exists $source.spef]
if {$routed} { set clock_tree_built 1 }
source flow/open.tcl
if {$routed} { set_propagated_clock [all_clocks] }

file mkdir $views

# ---------------------------------------------------------------- view
if {$view eq "lef"} {
  # Every layer that the level routes or draws on is closed over the whole
  # die, so that the top crosses it on M6 and M7 only.
  write_abstract_lef -bloat_occupied_layers $views/$module.lef
} else {
  if {$routed} {
    read_spef $source.spef
  } else {
    estimate_parasitics -placement
  }
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $corners -library_name ${module}_$view -cell_name $module \
    $views/${module}_$view.lib
}
