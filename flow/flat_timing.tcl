# ============================================================================
# flat_timing.tcl
# Flat timing of the top across the tile boundary
# ============================================================================

source flow/kit.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports

# ---------------------------------------------------------------- libraries
# One corner per session. No LEF is read, so the design links from Liberty
# alone and keeps the tile hierarchy that read_spef -path needs.
foreach lib [concat [cell_libs $corner] $macro_lib] {
  read_liberty $lib
}

# ---------------------------------------------------------------- netlists
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hrre_top

# A copy whose module is missing links as an empty box and its paths vanish
# without an error, so every copy must hold the tile's cells.
set tiles [get_cells -quiet g_term*.u_tile]
if {![llength $tiles]} {
  error "flat timing: the top netlist holds no tile copy"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "flat timing: [get_full_name $tile] is not linked to the tile netlist"
  }
}

# ---------------------------------------------------------------- parasitics
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ---------------------------------------------------------------- clocks
# Until a tree drives the register clock pins through buffers, the clocks
# stay ideal as in the placed flow of each level.
set clock_tree_built 0
set nets_seen {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {[dict exists $nets_seen [get_full_name $net]]} continue
  dict set nets_seen [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set clock_tree_built 1
    }
  }
  if {$clock_tree_built} break
}

# ---------------------------------------------------------------- constraints
# The port budgets count from the mean clock arrival, which the constraints
# find from clock_tree_built and the parasitics read above.
read_sdc $::env(TOP_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- checks
# Every report must reach its file and every crossing must hold a path, or
# the session fails.
proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "flat timing: $file was not written"
  }
}

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
written $reports/annotation.rpt
set channel    [open $reports/annotation.rpt]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: $reports/annotation.rpt cannot be read"
}

# The estimates leave out constant nets, clock nets and outputs that drive
# nothing. Any other driver without parasitics, or a clock driver once a
# tree exists, is timed with no wire and fails the session.
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  set pin  [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[get_property $pin slack_max] eq "INF"} continue
  if {!$clock_tree_built && [llength [get_property $pin clocks]]} continue
  if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
  lappend missing $name
}
if {[llength $missing] || $partial} {
  error "flat timing: [llength $missing] timed drivers and $partial in part have no parasitics, such as [lindex $missing 0]"
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
foreach file {setup hold} {
  written $reports/$file.rpt
}

# ---------------------------------------------------------------- crossings
set tile_names [lmap tile $tiles { get_full_name $tile }]
proc tile_pins {args} {
  set pins {}
  foreach tile $::tile_names {
    foreach pattern $args { lappend pins {*}[get_pins -quiet $tile/$pattern] }
  }
  return $pins
}

proc registers {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend cells $cell }
  }
  return $cells
}

# Writes the worst late and early paths of one crossing and returns their
# slacks, ends and clock arrivals.
proc crossing {name args} {
  set file $::reports/$name.rpt
  set format [expr {$::clock_tree_built ? "full_clock_expanded" : "full"}]
  report_checks -path_delay max -format $format -fields {slew cap fanout} -digits 1 {*}$args > $file
  report_checks -path_delay min -format $format -fields {slew cap fanout} -digits 1 {*}$args >> $file
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 {*}$args >> $file
  written $file

  set late  [find_timing_paths -path_delay max {*}$args]
  set early [find_timing_paths -path_delay min {*}$args]
  if {![llength $late] || ![llength $early]} {
    error "flat timing: no path across $name"
  }
  set late  [lindex $late 0]
  set early [lindex $early 0]
  set launch  [get_property $late startpoint]
  set capture [get_property $late endpoint]

  # Clock arrival of the worst setup path, late at launch and early at
  # capture
  set arrival ideal
  if {$::clock_tree_built} {
    set launch_clock [get_pins -of_objects [get_cells -of_objects $launch] -filter "is_register_clock == 1"]
    set arrival [format "%.1f %.1f" \
      [get_property [lindex $launch_clock 0] arrival_max_rise] \
      [get_property [get_property $late endpoint_clock_pin] arrival_min_rise]]
  }
  list [get_property $late slack] [get_property $early slack] \
    [get_full_name $launch] [get_full_name $capture] $arrival
}

set broadcast [registers u_broadcast.*]
set reduction [registers u_reduce.*]
if {![llength $broadcast] || ![llength $reduction]} {
  error "flat timing: the broadcast or reduction registers are missing"
}

set crossings [dict create]
dict set crossings "broadcast to tile" [crossing broadcast_to_tile \
  -from $broadcast -through [tile_pins cov_* cfg_* rst_n]]
dict set crossings "term to reduction" [crossing term_to_reduction \
  -through [tile_pins term_*]]
dict set crossings "lb_* to macros"    [crossing tile_to_macros \
  -through [tile_pins lb_rd_en lb_rd_addr* lb_wr_*]]
dict set crossings "macros to lb_rd"   [crossing macros_to_tile \
  -through [tile_pins lb_rd_data*]]

# The slack figures are taken before the macro clock section sets the
# derates aside.
set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns  [format %.1f [worst_slack -min]]
set hold_tns  [format %.1f [total_negative_slack -min]]

# ---------------------------------------------------------------- tile boundary
# The top's share of each path across a tile pin, as the tile's constraints
# would state it: an input's arrival and an output's required time at the
# pin, counted from the mean clock arrival at that tile's own registers.
# The tile's budgets are these figures with a margin.
set period [get_property [lindex [all_clocks] 0] period]
set uncertainty_setup 21.0
set uncertainty_hold  8.0
set tile_mean [dict create]
foreach tile $tile_names {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[string first "$tile/" [get_full_name $pin]] != 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} { lappend times $arrival }
  }
  if {![llength $times]} { error "flat timing: no clocked register in $tile" }
  dict set tile_mean $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc worst_of {pin property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && ![string match *INF $value]} { lappend values $value }
  }
  return $values
}

set boundary_file [open $reports/boundary.rpt w]
puts $boundary_file [format "%-16s %-6s %10s %10s %6s  %s" group kind "max (ps)" "min (ps)" pins "worst pin"]
foreach {group kind patterns} {
    broadcast    input  {cov_* cfg_* rst_n}
    scan_in      input  {scan_en scan_in*}
    lb_rd_data   input  {lb_rd_data*}
    lb_out       output {lb_rd_en lb_rd_addr* lb_wr_*}
    term         output {term_*}
    scan_out     output {scan_out*}} {
  set high -1e9
  set low  1e9
  set count 0
  set worst ""
  foreach tile $tile_names {
    set mean [dict get $tile_mean $tile]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $tile/$pattern] {
        set late  [worst_of $pin arrival_max]
        set early [worst_of $pin arrival_min]
        set slack_late  [get_property $pin slack_max]
        set slack_early [get_property $pin slack_min]
        if {![llength $late] || ![llength $early] || [string match *INF $slack_late] || [string match *INF $slack_early]} continue
        incr count
        if {$kind eq "input"} {
          set max_value [expr {[tcl::mathfunc::max {*}$late] - $mean}]
          set min_value [expr {[tcl::mathfunc::min {*}$early] - $mean}]
        } else {
          set max_value [expr {$period + $mean - $uncertainty_setup - ([tcl::mathfunc::max {*}$late] + $slack_late)}]
          set min_value [expr {$mean + $uncertainty_hold - ([tcl::mathfunc::min {*}$early] - $slack_early)}]
        }
        if {$max_value > $high} {
          set high $max_value
          set worst [get_full_name $pin]
        }
        if {$min_value < $low} { set low $min_value }
      }
    }
  }
  if {$count} {
    puts $boundary_file [format "%-16s %-6s %10.1f %10.1f %6d  %s" $group $kind $high $low $count $worst]
  } else {
    puts $boundary_file [format "%-16s %-6s %10s %10s %6d  %s" $group $kind - - 0 "no timed pin"]
  }
}
close $boundary_file
written $reports/boundary.rpt

# ---------------------------------------------------------------- macro clock
# Each macro's clock must arrive 35 to 65 ps before the mean clock of its
# tile's line-buffer registers, those that launch lb_* and those that take
# lb_rd_data. The offset is read at nominal delays, so the derates are set
# aside for it, after every other report of the session.
set offset_range {35.0 65.0}
if {$clock_tree_built} {
  foreach derate {-early -late} {
    set_timing_derate $derate 1.0 -cell_delay
    set_timing_derate $derate 1.0 -net_delay
    set_timing_derate $derate 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
  }
  set offset_file [open $reports/macro_clock.rpt w]
  puts $offset_file [format "%-36s %9s %9s %9s %9s" macro "clock" "tile mean" "offset" "tile range"]
  set offsets {}
  foreach tile $tile_names {
    set arrivals {}
    foreach cell [get_cells -quiet "$tile/u_line_ctrl.lb_* $tile/u_line_ctrl.read_word*"] {
      foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $arrivals]} { error "flat timing: $tile has no line-buffer registers" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [format "%.1f..%.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    regsub {\.u_tile$} $tile {} unit
    set macros {}
    foreach cell [get_cells -quiet "$unit.u_line_ram*.u_regfile"] {
      lappend macros [get_full_name $cell]
    }
    set macros [lsort $macros]
    if {![llength $macros]} { error "flat timing: $unit has no line-buffer macro" }
    foreach macro $macros {
      foreach clock_pin {wclk rclk} {
        set pin [get_pins -quiet "$macro/$clock_pin"]
        if {![llength $pin]} { error "flat timing: $macro has no $clock_pin" }
        set arrival [get_property $pin arrival_max_rise]
        set offset  [expr {$mean - $arrival}]
        lappend offsets $offset
        puts $offset_file [format "%-36s %9.1f %9.1f %9.1f %9s" [get_full_name $pin] $arrival $mean $offset $spread]
      }
    }
  }
  # Hold buffers that the top put between a tile pin and its macro pins,
  # found by walking the buffers of each line-buffer net at the top
  set lb_nets 0
  set held_nets 0
  foreach pin [tile_pins lb_*] {
    incr lb_nets
    set nets [list [get_nets -of_objects $pin]]
    set held 0
    while {[llength $nets] && !$held} {
      set next {}
      foreach net $nets {
        foreach other [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $other]
          if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
          if {[string match hold* [get_full_name $cell]]} { set held 1 }
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
          if {[string match hold* [get_full_name [get_cells -of_objects $other]]]} { set held 1 }
        }
      }
      set nets $next
    }
    incr held_nets $held
  }
  puts $offset_file [format "line-buffer nets with a hold buffer at the top: %d of %d" $held_nets $lb_nets]
  close $offset_file
  written $reports/macro_clock.rpt
  set offset_low  [tcl::mathfunc::min {*}$offsets]
  set offset_high [tcl::mathfunc::max {*}$offsets]
  lassign $offset_range offset_min offset_max
  set offset_met [expr {$offset_low >= $offset_min && $offset_high <= $offset_max}]
}

# ---------------------------------------------------------------- summary
set summary [open $reports/summary.txt w]
puts $summary "flat timing $mode $corner"
foreach {label value} [list \
    "top netlist"        $::env(TOP_NETLIST) \
    "tile netlist"       "$::env(TILE_NETLIST), [llength $tiles] copies" \
    "top parasitics"     $::env(TOP_SPEF) \
    "tile parasitics"    $::env(TILE_SPEF) \
    "unannotated"        "$unannotated drivers, none of them timed" \
    "clocks"             [expr {$clock_tree_built ? "propagated" : "ideal"}] \
    "setup wns (ps)"     $setup_wns \
    "setup tns (ps)"     $setup_tns \
    "hold wns (ps)"      $hold_wns \
    "hold tns (ps)"      $hold_tns] {
  puts $summary [format "  %-20s %s" $label $value]
}
puts $summary [format "  %-20s %8s %8s  %-13s %s" crossing "setup" "hold" "clock (ps)" "worst setup path"]
dict for {label figures} $crossings {
  lassign $figures setup hold launch capture arrival
  puts $summary [format "  %-20s %8.1f %8.1f  %-13s %s -> %s" $label $setup $hold $arrival $launch $capture]
}
if {$clock_tree_built} {
  puts $summary [format "  %-20s %.1f to %.1f over %d macro clock pins, target %.0f to %.0f, %s" "macro clock (ps)" \
    $offset_low $offset_high [llength $offsets] $offset_min $offset_max [expr {$offset_met ? "met" : "missed"}]]
  puts $summary [format "  %-20s %d of %d line-buffer nets" "hold buffers" $held_nets $lb_nets]
}
close $summary
written $reports/summary.txt
if {$clock_tree_built && !$offset_met} {
  error "flat timing: macro clock offsets of $offset_low to $offset_high ps lie outside $offset_min to $offset_max ps"
}

# A level may bound the share of line-buffer nets that need a hold buffer.
set hold_share [expr {[info exists ::env(HOLD_SHARE)] ? $::env(HOLD_SHARE) : ""}]
if {$clock_tree_built && $hold_share ne "" && $held_nets > $hold_share * $lb_nets} {
  error "flat timing: $held_nets of $lb_nets line-buffer nets have a hold buffer, over [expr {100 * $hold_share}]%"
}
