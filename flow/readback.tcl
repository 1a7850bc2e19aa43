# ============================================================================
# readback.tcl
# Read-back of a level's hand-off views at one corner
# ============================================================================

source flow/kit.tcl

set level  $::env(LEVEL)
set tag    $::env(CORNER)
set corner [string tolower $tag]
set folder $::env(HANDOFF_DIR)
set report $::env(REPORT)
set blocks [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]
set work   [file dirname $report]
file mkdir $work

set abstract $folder/$level.lef
set netlist  $folder/$level.v
set spef     $folder/$level.spef
set view     $folder/${level}_$tag.lib
set sdc      $folder/$level.func.$tag.sdc
set layout   $work/layout_pins.txt

# The blocks of a level come from the hand-off folders beside its own.
set block_views [lmap block $blocks { string cat [file dirname $folder]/$block/${block}_$tag.lib }]
set block_lefs  [lmap block $blocks { string cat [file dirname $folder]/$block/$block.lef }]

foreach file [concat $abstract $netlist $spef $view $sdc $layout $block_views $block_lefs] {
  if {![file exists $file]} {
    error "readback: $file is missing"
  }
}

# ---------------------------------------------------------------- libraries
foreach lib [concat [cell_libs $corner] $macro_lib $block_views $view] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lef $block_lefs $abstract] {
  read_lef $lef
}

# ---------------------------------------------------------------- abstract outline and pins
set db     [ord::get_db]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} {
  error "readback: $abstract holds no macro $level"
}
set lef_outline [list 0.0 0.0 [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

set lef_pins  [dict create]
set supplies  {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  dict set lef_pins [$mterm getName] $shapes
}

# ---------------------------------------------------------------- layout outline and pins
# Each line is the outline, a label (layer, name, point) or a pin shape
# (layer, name, box), all in um.
set gds_outline {}
set gds_pins [dict create]
set channel [open $layout]
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^outline (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
    set gds_outline [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^label (\S+) (\S+) (\S+) (\S+)$} $line -> metal name x y]} {
    dict lappend gds_pins $name [list $metal $x $y $x $y]
  } elseif {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> metal name x0 y0 x1 y1]} {
    dict lappend gds_pins $name [list $metal $x0 $y0 $x1 $y1]
  } else {
    error "readback: cannot read '$line' in $layout"
  }
}
close $channel
if {![llength $gds_outline]} {
  error "readback: $layout has no outline"
}

# ---------------------------------------------------------------- abstract against layout
# A pin matches where a label or pin shape of its name lies on one of its
# abstract's shapes on the same layer, to 1 nm.
proc touches {shape boxes} {
  lassign $shape metal x0 y0 x1 y1
  foreach box $boxes {
    lassign $box layer left bottom right top
    if {$layer eq $metal && $x1 >= $left - 0.001 && $x0 <= $right + 0.001
        && $y1 >= $bottom - 0.001 && $y0 <= $top + 0.001} {
      return 1
    }
  }
  return 0
}

set outline_match 1
foreach lef_value $lef_outline gds_value $gds_outline {
  if {abs($lef_value - $gds_value) >= 0.0005} { set outline_match 0 }
}

set missing {}
set moved   {}
dict for {name boxes} $lef_pins {
  if {![dict exists $gds_pins $name]} {
    lappend missing $name
    continue
  }
  set found 0
  foreach shape [dict get $gds_pins $name] {
    if {[touches $shape $boxes]} { set found 1 }
  }
  if {!$found} { lappend moved $name }
}
set extra {}
set layout_signals 0
foreach name [dict keys $gds_pins] {
  if {$name in $supplies} continue
  incr layout_signals
  if {![dict exists $lef_pins $name]} { lappend extra $name }
}

# ---------------------------------------------------------------- report
# The report is written before the timing, so that a pin mismatch stops
# the session with its report in place for the log.
proc names {list} {
  set shown [lrange [lsort $list] 0 4]
  expr {[llength $list] > 5 ? "[join $shown {, }] and [expr {[llength $list] - 5}] more" : [join $shown {, }]}
}

proc write_report {lines} {
  set channel [open $::report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

set lines [list "$level read-back at $tag, against [file tail $sdc]" \
  [format "  %-14s abstract %s, layout %s" "outline (um)" \
    [format "%.3f %.3f %.3f %.3f" {*}$lef_outline] [format "%.3f %.3f %.3f %.3f" {*}$gds_outline]] \
  [format "  %-14s abstract %d, layout %d, missing %d, extra %d, off the abstract's shape %d" "signal pins" \
    [dict size $lef_pins] $layout_signals [llength $missing] [llength $extra] [llength $moved]]]
if {!$outline_match}    { lappend lines "  the outlines differ by 1 nm or more" }
if {[llength $missing]} { lappend lines "  missing from the layout: [names $missing]" }
if {[llength $extra]}   { lappend lines "  extra in the layout: [names $extra]" }
if {[llength $moved]}   { lappend lines "  off the abstract's shape: [names $moved]" }

if {!$outline_match || [llength $missing] || [llength $extra] || [llength $moved]} {
  write_report $lines
  error "readback: the abstract and the layout of $level differ"
}

# ---------------------------------------------------------------- boundary paths
# The worst setup and hold slack of the paths from the inputs and of those
# to the outputs, each with the port at its end.
proc boundary_slacks {} {
  set figures [dict create]
  foreach {check delay} {setup max hold min} {
    foreach {group way ports end} [list inputs -from [all_inputs -no_clocks] startpoint \
                                        outputs -to [all_outputs] endpoint] {
      set worst {}
      foreach path [find_timing_paths $way $ports -path_delay $delay] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path $end]]]
        }
      }
      if {![llength $worst]} {
        error "readback: no $check path $way the $group of [current_design]"
      }
      dict set figures "$check $group" $worst
    }
  }
  return $figures
}

# ---------------------------------------------------------------- view
# The wrapper is linked before the netlist, whose module of the same name
# would otherwise stand in for the view. The view's delay arcs are nominal
# and its check arcs hold the level's own derate, so the view's instance
# takes the constraints' cell derate like any cell.
set ports {}
set channel [open $netlist]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  }
}
close $channel
if {![llength $ports]} {
  error "readback: $netlist declares no port"
}

set wrapper $work/wrapper_$tag.v
set channel [open $wrapper w]
puts $channel "module readback ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $channel "  $direction [string trim "$range $name"];"
}
puts $channel "  $level u_view ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design readback
set unbound {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![llength [get_pins -quiet [list u_view/$name]]]} { lappend unbound $name }
}
if {[llength $unbound]} {
  error "readback: u_view has no pin for [llength $unbound] ports of $netlist, such as [lindex $unbound 0]"
}

read_sdc $sdc
set_propagated_clock [all_clocks]
set view_slacks [boundary_slacks]

# ---------------------------------------------------------------- routed netlist
read_verilog $netlist
link_design $level
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Drivers without parasitics count only where they drive a pin, since the
# adders' unused outputs have no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "readback: the parasitic annotation report cannot be read"
}
set unloaded 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  if {[string match "Found *" $line]} break
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq ""} {
    error "readback: cannot read '$line' in the parasitic annotation report"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  }
}
set netlist_slacks [boundary_slacks]

# ---------------------------------------------------------------- port register clock
# Insertion delay from the clock port to the registers that the inputs of
# CLOCK_PORTS reach or that drive its outputs, each taken midway between
# its early and late arrival. Macros and blocks count as no registers.
proc mid_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "readback: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {}}]
if {[llength $clock_ports]} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    dict set registers [get_full_name $pin] $pin
  }
  set found {}
  set inputs  [get_ports -quiet -filter "direction == input" $clock_ports]
  set outputs [get_ports -quiet -filter "direction == output" $clock_ports]
  if {![llength $inputs] || ![llength $outputs]} {
    error "readback: $clock_ports name no input and output ports of $level"
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    lappend found {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  lappend found {*}[get_fanin -to $outputs -startpoints_only]
  set port_clocks [dict create]
  foreach pin $found {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} { dict set port_clocks $name [dict get $registers $name] }
  }
  if {![dict size $port_clocks]} {
    error "readback: no register of $level is on a path of $clock_ports"
  }

  set clock_source [lindex [get_property [lindex [all_clocks] 0] sources] 0]
  set start [mid_arrival $clock_source]
  set delays [lmap pin [dict values $port_clocks] { expr {[mid_arrival $pin] - $start} }]
  set port_clock [format "mean %.1f, %.1f to %.1f over %d registers on %s paths, from %s" \
    [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [tcl::mathfunc::min {*}$delays] \
    [tcl::mathfunc::max {*}$delays] [llength $delays] [join $clock_ports " and "] [get_full_name $clock_source]]
}

# ---------------------------------------------------------------- timing report
lappend lines \
  [format "  %-14s %d loaded drivers in [file tail $spef], besides %d that drive nothing" "unannotated" \
    [expr {$unannotated - $unloaded}] $unloaded] \
  "" \
  [format "  %-20s %8s %8s %11s   %s" "worst slack (ps)" view netlist difference "port (view, netlist)"]
foreach key {"setup inputs" "setup outputs" "hold inputs" "hold outputs"} {
  lassign [dict get $view_slacks $key] view_slack view_port
  lassign [dict get $netlist_slacks $key] netlist_slack netlist_port
  set label [string map {inputs "from inputs" outputs "to outputs"} $key]
  lappend lines [format "  %-20s %8.1f %8.1f %11.1f   %s" $label $view_slack $netlist_slack \
    [expr {$view_slack - $netlist_slack}] [expr {$view_port eq $netlist_port ? $view_port : "$view_port, $netlist_port"}]]
}
if {[llength $clock_ports]} {
  lappend lines "" [format "  %-20s %s" "port clock (ps)" $port_clock]
}
write_report $lines
