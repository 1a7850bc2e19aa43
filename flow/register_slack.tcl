# ============================================================================
# register_slack.tcl
# Setup and hold slack of named registers on a final layout
# ============================================================================

set design_input $::env(BUILD_DIR)/final.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

# ---------------------------------------------------------------- registers
# Each pattern names registers by instance; the worst setup at SS and hold
# at FF into their data pins are listed for each.
set report [open $::env(REPORT) w]
puts $report [format "%-34s %10s %10s %s" registers "setup ss" "hold ff" "count"]
foreach pattern $::env(REGISTERS) {
  set cells [get_cells $pattern]
  if {![llength $cells]} { error "register slack: no register matches $pattern" }
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $pins] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $pins] 0] slack]
  puts $report [format "%-34s %10.1f %10.1f %d" $pattern $setup $hold [llength $cells]]
}
close $report
