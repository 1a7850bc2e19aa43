# ============================================================================
# handoff_sdc.tcl
# Stand-alone mode constraints of a level at one corner
# ============================================================================

# Chip integration has no sign-off helper, so the port budgets that count
# from the mean clock arrival are written out as plain numbers.

set mode   $::env(MODE)
set tag    $::env(CORNER)
set output $::env(HANDOFF_SDC)
set ::env(CORNERS) [string tolower $tag]

# ARRIVAL says which clock arrival a port delay is resolved with: mean, the
# mean over the level's registers (releases 1.0 and 1.1), or reference, the
# arrival at the reference register that the mode's constraints time the
# outside register at (release 1.2). That register is the one nearest the
# mean, not the mean itself, and on the grade's top it sat 0.6 ps off it
# (run 019), more than the read-back's tolerance.
set arrival_at [expr {[info exists ::env(ARRIVAL)] ? $::env(ARRIVAL) : ""}]
if {$arrival_at ni {mean reference}} {
  error "handoff sdc: ARRIVAL is '$arrival_at', not mean or reference"
}

set design_input $::env(BUILD_DIR)/final.odb
set clock_tree_built 1
source flow/open.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set channel [open $::env(SDC)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# ---------------------------------------------------------------- clock arrivals
# Early and late arrival of a clock's rising edge at a pin, in ps. A pin
# that the inverted edge reaches gives its falling pair instead.
proc edge_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach row [split $text \n] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $row -> name rise_early rise_late fall_early fall_late]
        || $name ne $clock} continue
    if {[string is double -strict $rise_early]} { return [list $rise_early $rise_late] }
    if {[string is double -strict $fall_early]} { return [list $fall_early $fall_late] }
  }
  error "handoff sdc: no arrival of $clock at [get_full_name $pin]"
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measured after the parasitics are read, with the mode's derates, over
# the clock's rising-edge registers. Macros and clock gates are left out.
set arrivals [dict create]
set references {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> name clock]} continue
  set start [lindex [edge_arrival [get_property [get_clocks $clock] sources] $clock] 0]

  set early {}
  set late  {}
  if {$arrival_at eq "reference"} {
    # The helper that the mode's constraints call, asked again now that the
    # parasitics are read, as sign-off reads them.
    set outside [at_mean_arrival $clock]
    if {![dict exists $outside -reference_pin]} {
      error "handoff sdc: the mode's constraints time $clock from no reference register at $tag"
    }
    set reference [dict get $outside -reference_pin]
    lassign [edge_arrival $reference $clock] pin_early pin_late
    lappend early [expr {$pin_early - $start}]
    lappend late  [expr {$pin_late - $start}]
    lappend references "# $clock: reference register [get_full_name $reference]"
  } else {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
      lassign [edge_arrival $pin $clock] pin_early pin_late
      lappend early [expr {$pin_early - $start}]
      lappend late  [expr {$pin_late - $start}]
    }
  }
  if {![llength $early]} {
    error "handoff sdc: $clock reaches no register at $tag"
  }

  # root of the tree, the last pin before the first fanout
  set root [get_property [get_clocks $clock] sources]
  while 1 {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $root] -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
    set root [get_pins -of_objects $cell -filter "direction == output"]
  }
  lassign [edge_arrival $root $clock] root_early root_late

  set values [list $clock [average $early] [average $late] [expr {$root_late - $root_early}]]
  dict set arrivals $name $values
  puts [format "handoff sdc: %s at %s, %s, early %.1f, late %.1f, root %s spread %.1f ps" $clock $tag \
    [expr {$arrival_at eq "reference" ? "reference [get_full_name $reference]" : "[llength $early] registers"}] \
    {*}[lrange $values 1 2] [get_full_name $root] [lindex $values 3]]
}

# ---------------------------------------------------------------- resolved lines
# Each entry is the code and its trailing comment, which are put in columns
# once every line is known.
if {$arrival_at eq "reference"} {
  set note [concat [list \
    "# Each delay counts from the clock source at $tag. The mode's constraints" \
    "# time the outside register at a reference register, the register whose" \
    "# clock arrival is nearest the mean, which the timer takes late for an" \
    "# input's -max and an output's -min, and early for the other two. Each" \
    "# number holds that arrival at the reference register. On output paths the" \
    "# timer also gives back the early-late spread at the root of the tree," \
    "# which the reference register shares with every launching register, so" \
    "# output numbers take that credit. The arrival is resolved into the number" \
    "# for this corner rather than set as clock latency, which would move the" \
    "# registers' clock as well."] $references]
} else {
  set note [list \
    "# Each delay counts from the clock source at $tag. The mode's constraints" \
    "# time the outside register at a reference register near the mean clock" \
    "# arrival, which the timer takes late for an input's -max and an output's" \
    "# -min, and early for the other two. Each number holds the mean of that" \
    "# arrival over the registers. On output paths the timer also gives back the" \
    "# early-late spread at the root of the tree, which the reference register" \
    "# shares with every launching register, so output numbers take that credit." \
    "# The arrival is resolved into the number for this corner rather than set" \
    "# as clock latency, which would move the registers' clock as well."]
}

set delay_pattern {^(set_(?:input|output)_delay)(\s+)\{\*\}\$(\w+)((?:\s+-[a-z_]+)*)\s+(-?[0-9.]+)\s+(.*)$}
set helper_pattern {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$}

set entries {}
set in_banner [string match "# ====*" [lindex $lines 0]]
set first_line [expr {$in_banner ? 1 : 0}]
foreach line [lrange $lines $first_line end] {
  if {$in_banner} {
    if {[string match "# ====*" $line]} { set in_banner 0 }
    continue
  }
  if {[regexp {^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$} $line]} {
    foreach comment $note { lappend entries [list $comment ""] }
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue
  if {[regexp $delay_pattern $line -> command space name flags budget objects]} {
    if {![dict exists $arrivals $name]} {
      error "handoff sdc: \$$name is not set from at_mean_arrival in $::env(SDC)"
    }
    lassign [dict get $arrivals $name] clock early late spread

    # A line without -max or -min sets both, and each side gets its own.
    set others [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
    set sides  [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    if {[llength $sides] != 1} { set sides {-max -min} }
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set delay   [expr {$budget + $arrival}]
        set comment [format ";# budget %s, %s arrival %.1f" $budget \
          [expr {$side eq "-max" ? "late" : "early"}] $arrival]
      } elseif {$side eq "-max"} {
        set delay   [expr {$budget - $early - $spread}]
        set comment [format ";# budget %s, early arrival %.1f, root %.1f" $budget $early $spread]
      } else {
        set delay   [expr {$budget - $late + $spread}]
        set comment [format ";# budget %s, late arrival %.1f, root %.1f" $budget $late $spread]
      }
      lappend entries [list \
        [format "%s%s-clock %s %s %-6.1f %s" $command $space $clock [join [concat $others $side]] $delay $objects] \
        $comment]
    }
    continue
  }
  # The file must stand alone, so any other line that sources a file or
  # calls the helper stops the session.
  if {[regexp $helper_pattern $line]} {
    error "handoff sdc: no plain form for '$line' in $::env(SDC)"
  }
  lappend entries [list $line ""]
}

# ---------------------------------------------------------------- write
set width 0
foreach entry $entries {
  lassign $entry code comment
  if {$comment ne ""} { set width [expr {max($width, [string length $code])}] }
}

set rule "# [string repeat = 76]"
set channel [open $output.new w]
puts $channel $rule
puts $channel "# [file tail $output]"
puts $channel "# $level $mode constraints, port delays resolved at $tag"
puts $channel $rule
foreach entry $entries {
  lassign $entry code comment
  if {$comment eq ""} {
    puts $channel $code
  } else {
    puts $channel [format "%-*s %s" $width $code $comment]
  }
}
close $channel
file rename -force $output.new $output
puts "handoff sdc: wrote $output"
