# ============================================================================
# place_trial.tcl
# Legal places of the new cells on the routed top
# ============================================================================

set design_input $::env(BUILD_DIR)/2_import.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The legalizer keeps new cells off sites whose pins the released wires
# would block, so the windows can't be chosen from fill alone. This session
# takes out every filler, lets the legalizer place the new cells near their
# targets with every released cell locked, and records the places. Nothing
# is written back, and the next stage opens windows at those places.

# ---------------------------------------------------------------- new cells
# The import stage leaves its cells unplaced.
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend new_cells $inst }
}
if {![llength $new_cells]} { error "place: no unplaced cells" }

# ---------------------------------------------------------------- target places
# Each new cell goes to the mean place of the pins that it shares a net
# with, each net weighted by one over its other pins. Released cells and
# ports stand still, and the new cells settle over a few rounds, starting
# from the mean of their released neighbours.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set die [$block getDieArea]
set position [dict create]
set links    [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  set pulls {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set others {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} { lappend others $cell }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        set box [$pin getBBox]
        lappend others [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {![llength $others]} continue
    set weight [expr {1.0 / [llength $others]}]
    foreach other $others { lappend pulls [list $other $weight] }
  }
  dict set links $name $pulls
}

# A new register or gate also keeps to the released registers of its own
# module (the weight banks, the formatter), three times as strongly as to
# all its nets.
set members [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {![regexp {^SDF|^ICG} [[$inst getMaster] getName]]} continue
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> module]} { dict lappend members $module [centre $inst] }
}
foreach inst $new_cells {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> module] || ![dict exists $members $module]} continue
  set points [dict get $members $module]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  set strength [tcl::mathop::+ 0.0 {*}[lmap pull [dict get $links [$inst getName]] { lindex $pull 1 }]]
  dict lappend links [$inst getName] [list [list $x $y] [expr {max(1.0, 3.0 * $strength)}]]
}

proc pull_position {name fixed_only} {
  set x 0.0
  set y 0.0
  set total 0.0
  foreach pull [dict get $::links $name] {
    lassign $pull other weight
    if {[llength $other] == 2} {
      lassign $other px py
    } elseif {[$other getPlacementStatus] ne "NONE"} {
      lassign [centre $other] px py
    } elseif {!$fixed_only} {
      lassign [dict get $::position [$other getName]] px py
    } else {
      continue
    }
    set x [expr {$x + $weight * $px}]
    set y [expr {$y + $weight * $py}]
    set total [expr {$total + $weight}]
  }
  if {$total == 0.0} { return {} }
  list [expr {$x / $total}] [expr {$y / $total}]
}

foreach inst $new_cells {
  set start [pull_position [$inst getName] 1]
  if {![llength $start]} {
    set start [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
  }
  dict set position [$inst getName] $start
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    dict set position [$inst getName] [pull_position [$inst getName] 0]
  }
}

# ---------------------------------------------------------------- legalize
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# ---------------------------------------------------------------- record
set channel [open $build/3_trial.txt w]
set moved 0.0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $position [$inst getName]] tx ty
  lassign [centre $inst] cx cy
  set moved [expr {max($moved, (abs($cx - $tx) + abs($cy - $ty)) / $dbu)}]
  puts $channel [list [$inst getName] $x $y [$inst getOrient]]
}
close $channel
puts [format "place trial: %d cells, %.1f um from target at most" [llength $new_cells] $moved]
