# ============================================================================
# sdc_compare.tcl
# Hand-off constraints against the mode constraints
# ============================================================================

source flow/kit.tcl

set level     $::env(LEVEL)
set mode      $::env(MODE)
set tag       $::env(CORNER)
set corner    [string tolower $tag]
set folder    $::env(HANDOFF_DIR)
set report    $::env(REPORT)
set tolerance $::env(TOLERANCE)
set blocks    [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]
file mkdir [file dirname $report]

set netlist     $folder/$level.v
set spef        $folder/$level.spef
set handoff_sdc $folder/$level.$mode.$tag.sdc
set mode_sdc    $::env(MODE_SDC)

set block_views [lmap block $blocks { string cat [file dirname $folder]/$block/${block}_$tag.lib }]
set block_lefs  [lmap block $blocks { string cat [file dirname $folder]/$block/$block.lef }]

foreach file [concat $netlist $spef $handoff_sdc $mode_sdc $block_views $block_lefs] {
  if {![file exists $file]} {
    error "sdc compare: $file is missing"
  }
}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  error "sdc compare: tolerance '$tolerance' is not a positive number of ps"
}

# ---------------------------------------------------------------- design
foreach lib [concat [cell_libs $corner] $macro_lib $block_views] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef $block_lefs] {
  read_lef $lef
}
read_verilog $netlist
link_design $level
read_spef $spef

# ---------------------------------------------------------------- port slacks
# Setup and hold slack of every boundary port, the worst over the paths
# that start or end there. A port that no path reaches reads INF, which
# Tcl takes for a number.
proc port_slacks {} {
  set slacks [dict create]
  foreach {group ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
    foreach port $ports {
      dict set slacks [get_full_name $port] \
        [list $group [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  return $slacks
}

# ---------------------------------------------------------------- hand-off constraints
# The hand-off constraints are read first, because OpenSTA cannot replace
# an input delay that has a reference pin. Every line that the mode's
# constraints set is set again when they are read.
set clock_tree_built 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]
set handoff [port_slacks]

# ---------------------------------------------------------------- mode constraints
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "sdc compare: [file tail $mode_sdc] defines [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
set outside [at_mean_arrival $clock]
if {![dict exists $outside -reference_pin]} {
  error "sdc compare: [file tail $mode_sdc] times $clock from no reference register"
}
set reference [dict get $outside -reference_pin]
set mode_slacks [port_slacks]

# The reference register stands in for the outside register, and the timer
# credits the clock path that it shares with each launching register as
# common path. The hand-off numbers hold the credit of the tree's root
# alone, so the mode's slacks are also taken without the credit.
set ::sta_crpr_enabled 0
set plain [port_slacks]
set ::sta_crpr_enabled 1

# root of the tree, the last pin before the first fanout
set root [get_property [get_clocks $clock] sources]
while 1 {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $root] -filter "direction == input"]
  if {[llength $loads] != 1} break
  set cell [get_cells -of_objects $loads]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
  set root [get_pins -of_objects $cell -filter "direction == output"]
}
set spread [expr {[get_property $root arrival_max_rise] - [get_property $root arrival_min_rise]}]

# ---------------------------------------------------------------- comparison
# The residual of a port is its hand-off slack less its mode slack without
# common path, less the root's credit on outputs. It holds what the mean
# arrival misses at the reference register, and any budget that the
# hand-off constraints resolved wrong.
set worst    [dict create]
set residual {0.0 "" ""}
set failures {}
set compared 0
dict for {port values} $handoff {
  lassign $values group handoff_setup handoff_hold
  lassign [lrange [dict get $mode_slacks $port] 1 2] mode_setup mode_hold
  lassign [lrange [dict get $plain $port] 1 2] plain_setup plain_hold
  foreach check {setup hold} {
    set handoff_slack [set handoff_$check]
    set mode_slack    [set mode_$check]
    set plain_slack   [set plain_$check]
    set timed [lmap slack [list $handoff_slack $mode_slack] {
      expr {[string is double -strict $slack] && abs($slack) < 1e9}
    }]
    if {$timed eq {0 0}} continue
    if {$timed ne {1 1}} {
      set missing [expr {[lindex $timed 0] ? "mode's" : "hand-off"}]
      lappend failures "$port has no $check path under the $missing constraints"
      continue
    }
    incr compared

    set credit [expr {$group eq "outputs" ? $spread : 0.0}]
    set offset [expr {$handoff_slack - $plain_slack - $credit}]
    if {abs($offset) > abs([lindex $residual 0])} {
      set residual [list $offset $port "$check $group"]
    }

    set key "$check $group"
    if {![dict exists $worst $key handoff] || $handoff_slack < [lindex [dict get $worst $key handoff] 0]} {
      dict set worst $key handoff [list $handoff_slack $port [expr {abs($mode_slack - $plain_slack)}]]
    }
    if {![dict exists $worst $key mode] || $mode_slack < [lindex [dict get $worst $key mode] 0]} {
      dict set worst $key mode [list $mode_slack $port]
    }
  }
}

# ---------------------------------------------------------------- report
set lines [list "$level $mode at $tag, [file tail $handoff_sdc] against [file tail $mode_sdc]" \
  [format "  %-14s %s" "reference" [get_full_name $reference]] \
  [format "  %-14s %s, spread %.1f ps" "tree root" [get_full_name $root] $spread] \
  "" \
  [format "  %-20s %8s %8s %11s %12s   %s" "worst slack (ps)" mode hand-off difference "common path" "port (mode, hand-off)"]]
set difference 0.0
foreach key {"setup inputs" "setup outputs" "hold inputs" "hold outputs"} {
  set label [string map {inputs "from inputs" outputs "to outputs"} $key]
  if {![dict exists $worst $key]} {
    lappend failures "no $label path under either set of constraints"
    lappend lines [format "  %-20s %8s %8s" $label - -]
    continue
  }
  lassign [dict get $worst $key mode] mode_slack mode_port
  lassign [dict get $worst $key handoff] handoff_slack handoff_port common
  set gap [expr {$handoff_slack - $mode_slack}]
  if {abs($gap) > abs($difference)} { set difference $gap }
  if {$gap > $tolerance} {
    lappend failures [format "the hand-off constraints are %.1f ps looser %s" $gap $label]
  }
  lappend lines [format "  %-20s %8.1f %8.1f %11.1f %12.1f   %s" $label $mode_slack $handoff_slack \
    [expr {abs($gap) < 0.05 ? 0.0 : $gap}] $common \
    [expr {$mode_port eq $handoff_port ? $mode_port : "$mode_port, $handoff_port"}]]
}

lassign $residual offset port key
if {abs($offset) > $tolerance} {
  lappend failures [format "the residual at %s (%s) is %.2f ps" $port $key $offset]
}
lappend lines \
  [format "  %-20s %s" "" "common path is the mode's credit at the hand-off's worst port"] \
  "" \
  [format "  %-20s %.1f ps" "largest difference" $difference] \
  [format "  %-20s %.2f ps at %s (%s), over %d port checks, tolerance %.1f ps" "largest residual" \
    $offset [expr {$port eq "" ? "-" : $port}] [expr {$key eq "" ? "-" : $key}] $compared $tolerance]
foreach failure $failures {
  lappend lines "  FAIL $failure"
}
if {!$compared} {
  lappend failures "no port is timed"
  lappend lines "  FAIL no port is timed"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures]} {
  error "sdc compare: [file tail $handoff_sdc] departs from [file tail $mode_sdc]"
}
