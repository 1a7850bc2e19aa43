# ============================================================================
# eco.tcl
# Repair on extracted parasitics, incremental route
# ============================================================================

set design_input $::env(BUILD_DIR)/9_droute.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl
source flow/repair.tcl

set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/9_droute.spef
}
set routed_setup [worst_slack -max -corner ss]
set routed_hold  [worst_slack -min -corner ff]

# ---------------------------------------------------------------- cell states
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

set before [cell_states]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [lmap pin [$inst getITerms] {
    expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}
  }]
}

# ---------------------------------------------------------------- level cells
# A level may resize cells of its own ahead of the repairs.
if {[file exists flow/$level/eco.tcl]} { source flow/$level/eco.tcl }

# ---------------------------------------------------------------- repair
# Slew and load first, then setup in functional mode, then hold with
# scan_en free as in the stages before.
global_route -start_incremental
repair_design
repair_setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- legalize
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set after   [cell_states]
set changed [dict filter $after script {name state} {
  expr {![dict exists $before $name] || [dict get $before $name] ne $state}
}]
set removed [dict keys [dict filter $before script {name state} { expr {![dict exists $after $name]} }]]

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------- route
# Every net on a changed or removed cell loses its wires and is routed anew
# along its new guides.
set touched [dict create]
foreach name [dict keys $changed] {
  foreach pin [[$block findInst $name] getITerms] {
    if {[$pin getNet] ne "NULL"} { dict set touched [[$pin getNet] getName] 1 }
  }
}
foreach name $removed {
  foreach net [dict get $nets_before $name] {
    if {$net ne ""} { dict set touched $net 1 }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $changed] cells changed, [llength $removed] removed, [dict size $touched] nets routed again"

set route_violations 0
if {[dict size $touched]} {
  detailed_route -output_drc $reports/10_eco_drc.rpt -verbose 1
  set route_violations [drt::detailed_route_num_drvs]
}
write_db $build/10_eco.odb

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/10_eco.spef
}

# ---------------------------------------------------------------- reports
write_paths 10_eco
write_summary 10_eco [concat \
  [list "routed setup wns ss (ps)" [format %.1f $routed_setup] \
        "routed hold wns ff (ps)"  [format %.1f $routed_hold] \
        "changed cells"            [dict size $changed] \
        "removed cells"            [llength $removed] \
        "nets routed again"        [dict size $touched] \
        "route violations"         $route_violations] \
  [timing_figures] [clock_figures] [cell_figures]]
