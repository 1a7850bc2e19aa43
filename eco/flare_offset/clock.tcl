# ============================================================================
# clock.tcl
# Hang the new gates and flops on the clock tree
# ============================================================================

set design_input $::env(BUILD_DIR)/3_place.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {term} {
  expr {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF|ICG)} [[[$term getInst] getMaster] getName]]}
}

# ---------------------------------------------------------------- leaves
# The tree is walked from the clock port through its buffers and
# inverters. A leaf is a tree net that clocks registers directly. A net
# that also clocks a released gate is no leaf here, since the load of a
# new pin would move that gate's whole branch, which holds the reduction's
# critical registers. The macros' own branch clocks no register.
set port_net [[$block findBTerm clk] getNet]
set leaves {}
set queue  [list $port_net]
set seen   [dict create]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks {}
  set gates 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} continue
    set inst [$term getInst]
    if {[is_register_clock $term]} {
      lappend sinks [centre $inst]
      if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  if {[llength $sinks] && !$gates} { lappend leaves [list $net $sinks] }
}
if {![llength $leaves]} { error "clock: no leaves found below the clk port" }

proc nearest_leaf {inst} {
  lassign [centre $inst] x y
  set best {}
  set best_distance {}
  foreach leaf $::leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  list $best $best_distance
}

# ---------------------------------------------------------------- hang
# A new gate, or a new flop that no gate drives, still has its clock pin
# open. Each joins the leaf with the nearest register, so its insertion
# delay is that leaf's plus its own wire.
set dbu  [$block getDbUnitsPerMicron]
set hung 0
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] ne "NULL" || ![is_register_clock $term]} continue
  lassign [nearest_leaf $inst] net distance
  $term connect $net
  puts [format "clock: %s on %s, %.1f um from its nearest register" [$inst getName] [$net getName] \
    [expr {$distance / double($dbu)}]]
  incr hung
}
if {!$hung} { error "clock: no open clock pin" }

puts "clock: $hung clock pins joined [llength $leaves] leaves"
write_db $build/4_clock.odb
