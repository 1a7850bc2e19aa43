# ============================================================================
# route.tcl
# Spare rewiring and routing of the changed nets
# ============================================================================

set design_input $::env(BASE_DIR)/final.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ---------------------------------------------------------------- start
# The pins of every net before the edits. The nets to route again are
# those whose pins changed and those that are new. A net can lose one pin
# and gain another, so the pins themselves are compared, not their count.
proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# ---------------------------------------------------------------- edits
# Spare gates and tie nets are kept from the repairs by dont_touch, which
# also bars the edits. It is lifted for the edits and set again after.
set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 0 }

global_route -start_incremental
source $build/rewire.tcl

set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
if {[llength [$block getInsts]] != $cells_before} { error "route: the edits changed the number of cells" }

# Each changed net loses its wires and has its pins joined again inside
# the incremental session, which the global router then takes up. Every
# cell stays where it is.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $net
  }
}
foreach object $held { $object setDoNotTouch 1 }
global_route -end_incremental
detailed_route -output_drc $reports/3_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

set unrouted 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "route: [dict size $changed] nets routed again, $violations violations, $unrouted without wires"
if {$unrouted} { error "route: $unrouted changed nets have no wires" }

set channel [open $reports/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $channel $name }
close $channel
write_db $build/3_route.odb
