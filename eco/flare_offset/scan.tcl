# ============================================================================
# scan.tcl
# Stitch the new flops into the top's chains
# ============================================================================

set design_input $::env(BUILD_DIR)/4_clock.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# ---------------------------------------------------------------- scan enable
# The new flops and gates take scan_en from the tree net whose enables lie
# nearest.
set enables {}
foreach net [$block getNets] {
  set sinks {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SE"} { lappend sinks [centre [$term getInst]] }
  }
  if {[llength $sinks]} { lappend enables [list $net $sinks] }
}

set new_flops {}
foreach inst [$block getInsts] {
  set term [$inst findITerm SE]
  if {$term eq "NULL" || [$term getNet] ne "NULL"} continue
  set best {}
  set best_distance {}
  foreach entry $enables {
    lassign $entry net sinks
    foreach sink $sinks {
      set gap [distance $sink [centre $inst]]
      if {$best_distance eq {} || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  $term connect $best
  if {[is_scan_flop $inst]} { lappend new_flops $inst }
}
if {![llength $new_flops]} { error "scan: no new flop without a scan enable" }

# ---------------------------------------------------------------- chains
# A link is a scan input and the flop that feeds it, through any hold
# buffers or inverters between them. A chain starts at a flop whose scan
# input no flop feeds, and the tile chains, which cross the top only
# between ports and tile pins, hold no top flop.
proc feeder {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq {}} { return {} }
    if {[is_scan_flop $driver]} { return $driver }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || $inst in $new_flops} continue
  set source [feeder $inst]
  if {$source eq {}} {
    lappend heads $inst
  } else {
    dict set next [$source getName] $inst
  }
}

set chain_of [dict create]
set lengths  {}
set index 0
foreach head $heads {
  set length 0
  for {set inst $head} {$inst ne {}} {} {
    dict set chain_of [$inst getName] $index
    incr length
    set inst [expr {[dict exists $next [$inst getName]] ? [dict get $next [$inst getName]] : {}}]
  }
  lappend lengths $length
  incr index
}
puts "scan: released chains of [join $lengths {, }] flops"

# ---------------------------------------------------------------- insert
# The new flops of one bank go in as one run, ordered by place, ahead of
# the chain flop nearest the run's first flop.
set banks [dict create]
foreach inst $new_flops {
  regsub {\\?\[\d+\\?\].*$} [$inst getName] {} bank
  dict lappend banks $bank $inst
}

dict for {bank members} $banks {
  set run [lsort -command {apply {{a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $members]
  set best {}
  set best_distance {}
  dict for {name chain} $chain_of {
    set inst [$block findInst $name]
    if {[feeder $inst] eq {}} continue
    set gap [distance [centre $inst] [centre [lindex $run 0]]]
    if {$best_distance eq {} || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }

  set input [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  foreach inst $run {
    [$inst findITerm SI] connect $input
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output
    }
    set input $output
  }
  [$best findITerm SI] connect $input

  set chain [dict get $chain_of [$best getName]]
  lset lengths $chain [expr {[lindex $lengths $chain] + [llength $run]}]
  puts [format "scan: %d flops of %s ahead of %s in chain %d, %.1f um away" [llength $run] $bank \
    [$best getName] $chain [expr {$best_distance / double($dbu)}]]
}

# ---------------------------------------------------------------- balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan: chains of [join $lengths {, }] flops"
if {$longest > 1.1 * $shortest} { error "scan: chains of $shortest to $longest flops differ by over 10%" }

write_db $build/5_scan.odb
