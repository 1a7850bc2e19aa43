# ============================================================================
# repair.tcl
# Repair the new logic on extracted parasitics
# ============================================================================

set design_input $::env(BUILD_DIR)/6_route.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
source flow/summary.tcl

set block [ord::get_db_block]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
set routed_setup [worst_slack -max -corner ss]
set routed_hold  [worst_slack -min -corner ff]
write_paths 7_routed

# ---------------------------------------------------------------- released cells fixed
# Every released cell and every net that has no pin on a new cell is kept
# from the repair, so that only the new logic is sized or buffered. Fill
# is left free, since the windows below take it out.
set new_cells [dict create]
foreach name [read_lines $build/reports/added_cells.txt] { dict set new_cells $name 1 }
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
  lappend kept_cells [$inst getName]
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set open 0
  foreach term [$net getITerms] {
    if {[dict exists $new_cells [[$term getInst] getName]]} { set open 1 }
  }
  if {!$open} { lappend kept_nets [$net getName] }
}
set_dont_touch [get_cells -quiet $kept_cells]
set_dont_touch [get_nets -quiet $kept_nets]

proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
set before [cell_states]

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- legalize
set after   [cell_states]
set changed [dict filter $after script {name state} {
  expr {![dict exists $before $name] || [dict get $before $name] ne $state}
}]
foreach name [dict keys $changed] {
  if {![dict exists $new_cells $name] && [dict exists $before $name]} { error "repair: released cell $name changed" }
}

# Repair cells land where their nets run, mostly on fill. Each changed cell
# opens a window of fill around it, and a cell that the legalizer can't
# place opens a wider one on the next try.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set dbu        [$block getDbUnitsPerMicron]
set removed_fill {}
proc open_window {inst reach} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach * $::dbu / 2}]
  set x1 [expr {[$box xMax] + $reach * $::dbu / 2}]
  set y0 [expr {[$box yMin] - $reach * $::row_height}]
  set y1 [expr {[$box yMax] + $reach * $::row_height}]
  foreach other [$::block getInsts] {
    if {![string match FILLER* [[$other getMaster] getName]]} continue
    set fill [$other getBBox]
    if {[$fill xMax] > $x0 && [$fill xMin] < $x1 && [$fill yMax] > $y0 && [$fill yMin] < $y1} {
      lappend ::removed_fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
}

set waiting [lmap name [dict keys $changed] { $block findInst $name }]
set placed 0
for {set reach 1} {$reach <= 8 && !$placed} {incr reach} {
  foreach inst $waiting { open_window $inst $reach }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  file delete $reports/7_repair_unplaced.txt
  set placed [expr {![catch {detailed_placement -report_file_name $reports/7_repair_unplaced.txt}]}]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {!$placed} {
    set channel [open $reports/7_repair_unplaced.txt]
    set text [read $channel]
    close $channel
    set waiting [lmap name [dict keys $changed] {
      expr {[string first $name $text] >= 0 ? [$block findInst $name] : [continue]}
    }]
    puts "repair: [llength $waiting] cells found no place, windows widened"
  }
}
if {!$placed} { error "repair: the changed cells found no place" }
check_placement

# ---------------------------------------------------------------- route
set touched [dict create]
foreach name [dict keys $changed] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set violations 0
if {[dict size $touched]} {
  detailed_route -output_drc $reports/7_repair_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}

# Cells that the repair added belong to the change too, and take names of
# the change's own.
set channel [open $reports/repair_cells.txt w]
set count 0
foreach name [lsort -dictionary [dict keys $changed]] {
  if {[dict exists $before $name]} continue
  set inst [$block findInst $name]
  $inst rename eco_flare_repair_$count
  puts $channel [$inst getName]
  incr count
}
close $channel
set channel [open $reports/repair_removed_fill.txt w]
foreach name [lsort -dictionary $removed_fill] { puts $channel $name }
close $channel
set channel [open $reports/repair_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $channel $name }
close $channel
write_db $build/7_repair.odb

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_repair.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_repair.spef
}
write_paths 7_repair
write_summary 7_repair [concat \
  [list "routed setup wns ss (ps)" [format %.1f $routed_setup] \
        "routed hold wns ff (ps)"  [format %.1f $routed_hold] \
        "changed cells"            [dict size $changed] \
        "nets routed again"        [dict size $touched] \
        "route violations"         $violations] \
  [timing_figures] [clock_figures] [cell_figures]]
