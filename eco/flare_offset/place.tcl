# ============================================================================
# place.tcl
# Place the new cells in fill-only windows
# ============================================================================

set design_input $::env(BUILD_DIR)/2_import.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- new cells
# The import stage leaves its cells unplaced.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend new_cells $inst }
}
if {![llength $new_cells]} { error "place: no unplaced cells" }

# ---------------------------------------------------------------- trial places
# The trial stage found a legal place for every new cell with all fill
# taken out.
set places [dict create]
set channel [open $build/3_trial.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name x y orient
  dict set places $name [list $x $y $orient]
}
close $channel
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} { error "place: no trial place for [$inst getName]" }
}

# ---------------------------------------------------------------- windows
# A window is a new cell's box widened by half a micron on each side and by
# one row above and below, so that the repair's buffers find room beside
# the cells. Only fill is taken out of a window.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set margin     [expr {$dbu / 2}]
set windows {}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  lappend windows [list [expr {$x - $margin}] [expr {$y - $row_height}] \
    [expr {$x + [$master getWidth] + $margin}] [expr {$y + [$master getHeight] + $row_height}]]
}

proc in_window {box} {
  foreach window $::windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}

set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  if {[in_window [$inst getBBox]]} {
    lappend removed_fill [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------- legalize
# Every released cell is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Outside the windows every site holds fill, so a new cell can only shift
# within its window, by up to the window's margin.
set moved {}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  if {abs($lx - $x) > $margin || abs($ly - $y) > $row_height} { lappend moved [$inst getName] }
}
if {[llength $moved]} { error "place: [llength $moved] cells left their windows: [lrange $moved 0 4]" }

# ---------------------------------------------------------------- record
set channel [open $build/reports/windows.txt w]
foreach window $windows {
  puts $channel [join [lmap value $window { format %.3f [expr {$value / double($dbu)}] }] " "]
}
close $channel
set channel [open $build/reports/removed_fill.txt w]
foreach name [lsort -dictionary $removed_fill] { puts $channel $name }
close $channel

puts [format "place: %d cells placed, %d fill cells removed" [llength $new_cells] [llength $removed_fill]]
write_db $build/3_place.odb
