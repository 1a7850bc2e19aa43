# ============================================================================
# global_route.tcl
# Trial global route of the placed derivative top
# ============================================================================

set design_input $::env(BUILD_DIR)/6_dplace.odb
source flow/open.tcl

set reports $build/reports
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------- route
# A route that ends with overflow is kept, so that its congestion report
# shows where.
with_output_to_variable route_log {
  global_route -allow_congestion -congestion_report_file $reports/7_groute_congestion.rpt -verbose
}
puts $route_log
estimate_parasitics -global_routing

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_hold_ff.rpt
report_wire_length -summary -global_route > $reports/7_groute_wire_length.rpt

# ---------------------------------------------------------------- centre paths
# The reduction network fills the centre column, whose width this route
# judges, so its registers' worst paths are kept apart.
set centre_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_reduce.* [get_full_name $pin]]} { lappend centre_ends $pin }
}
report_checks -path_delay max -corner ss -to $centre_ends -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/7_groute_centre_ss.rpt
report_checks -path_delay max -corner ss -to $centre_ends -group_path_count 200 -format end -digits 1 \
  > $reports/7_groute_centre_ends_ss.rpt
set centre_path [lindex [find_timing_paths -path_delay max -corner ss -to $centre_ends] 0]
set centre_slack [format %.1f [get_property $centre_path slack]]
set centre_worst "[get_full_name [get_property $centre_path startpoint]] -> [get_full_name [get_property $centre_path endpoint]]"

# ---------------------------------------------------------------- regions
# The centre column runs between the inner macros, the strips lie outside
# the outer tiles, and the channels are the rest of the row area.
proc block_box {name} {
  set box [[$::block findInst $name] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set die     [$block getDieArea]
set top     [um [$die yMax]]
set right   [um [$die xMax]]
set regions [dict create \
  "west strip"    [list 0 0 [lindex [block_box "g_term\[0\].u_tile"] 0] $top] \
  "centre column" [list [lindex [block_box "g_term\[2\].u_line_ram.u_regfile"] 2] 0 \
                        [lindex [block_box "g_term\[3\].u_line_ram.u_regfile"] 0] $top] \
  "east strip"    [list [lindex [block_box "g_term\[5\].u_tile"] 2] 0 $right $top]]

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

set places    [concat [dict keys $regions] channels]
set row_area  [dict create {*}[concat {*}[lmap place $places { list $place 0.0 }]]]
set cell_area $row_area

# Rows count by the part of their length that falls in each region.
proc overlap {box region} {
  lassign $box x0 y0 x1 y1
  lassign $region r0 s0 r1 s1
  expr {max(0.0, min($x1, $r1) - max($x0, $r0)) * max(0.0, min($y1, $s1) - max($y0, $s0))}
}

foreach row [$block getRows] {
  set box  [$row getBBox]
  set box  [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set rest [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  dict for {name region} $regions {
    set area [overlap $box $region]
    dict set row_area $name [expr {[dict get $row_area $name] + $area}]
    set rest [expr {$rest - $area}]
  }
  dict set row_area channels [expr {[dict get $row_area channels] + $rest}]
}

set counts [dict create cells 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box   [$inst getBBox]
  set area  [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set place "channels"
  dict for {name region} $regions {
    if {[inside $region [um [$box xMin]] [um [$box yMin]]]} { set place $name }
  }
  dict set cell_area $place [expr {[dict get $cell_area $place] + $area}]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} { dict incr counts cells }
  if {[regexp {^(BUF|HB)} [$master getName]]} { dict incr counts buffers }
}

# ---------------------------------------------------------------- summary
# The total line of the final congestion table ends with the overflow.
set overflow ""
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> horizontal vertical total]} {
    set overflow "$total ($horizontal horizontal, $vertical vertical)"
  }
}

set summary [open $reports/7_groute.rpt w]
foreach {label value} [list \
    "setup wns ss (ps)"      [format %.1f [worst_slack -max -corner ss]] \
    "setup tns ss (ps)"      [format %.1f [total_negative_slack -max -corner ss]] \
    "hold wns ff (ps)"       [format %.1f [worst_slack -min -corner ff]] \
    "hold tns ff (ps)"       [format %.1f [total_negative_slack -min -corner ff]] \
    "centre setup wns ss (ps)" $centre_slack \
    "centre worst path"      $centre_worst \
    "overflow"               $overflow \
    "standard cells"         [dict get $counts cells] \
    "buffers"                [dict get $counts buffers]] {
  puts $summary [format "%-26s %s" $label $value]
}
foreach place $places {
  set rows  [dict get $row_area $place]
  set cells [dict get $cell_area $place]
  puts $summary [format "%-26s %.1f of %.1f um2 (%.1f%%)" "$place cells" $cells $rows \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
close $summary
