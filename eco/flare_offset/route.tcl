# ============================================================================
# route.tcl
# Route the changed nets incrementally
# ============================================================================

set design_input $::env(BUILD_DIR)/5_scan.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports

# ---------------------------------------------------------------- changed nets
# A net is routed again if it has a pin on a new cell or lost one to the
# sweep of the import stage. Every other wire stays as released.
proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

set changed [dict create]
foreach name [read_lines $build/reports/added_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "route: added cell $name is missing" }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
foreach name [read_lines $build/reports/touched_nets.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set changed $name $net }
}

# ---------------------------------------------------------------- route
# The edits were made in earlier sessions, so each changed net has its
# wires taken off and its pins joined again inside the incremental
# session, which the global router then takes up.
global_route -start_incremental
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

set unrouted 0
dict for {name net} $changed {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "route: [dict size $changed] nets routed again, $violations violations, $unrouted without wires"
if {$unrouted} { error "route: $unrouted changed nets have no wires" }

set channel [open $reports/rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel
write_db $build/6_route.odb
