# ============================================================================
# synth.tcl
# gatesyn synthesis of one renderer level at the slow corner
# ============================================================================

source flow/kit.tcl

set level   [expr {[info exists ::env(MODULE)] && $::env(MODULE) ne "" ? $::env(MODULE) : $::env(LEVEL)}]
set out_dir $::env(BUILD_DIR)
set reports $out_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The first Liberty file sets the units (ps, fF), so the macro comes last.
read_liberty [cell_libs ss]
read_liberty $macro_lib
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs $macro_lef

set_dont_use $dont_use_synth
set_tie_cells -high $tie_high -low $tie_low

# ---------------------------------------------------------------- registers
# Every RTL register keeps its name and its polarity, so that the scan swap,
# the equivalence check and sign-off's register match all find it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# ---------------------------------------------------------------- design
set boxes {}
foreach box $::env(BOXES) { lappend boxes -blackbox $box }
read_rtl -top $level {*}$boxes {*}$::env(RTL)
read_sdc -read_dir /opt/signoff $::env(SDC)

# An always-enabled gate would be dropped without this.
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort $::env(SYNTH_EFFORT)

# ---------------------------------------------------------------- reports
report_results                         > $reports/1_synth_results.rpt
report_cell_usage                      > $reports/1_synth_cells.rpt
report_checks -path_count 20           > $reports/1_synth_paths.rpt
report_estimate -path_count 20         > $reports/1_synth_estimate.rpt

set counts [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 ties 0 blocks 0]
set area 0.0
foreach cell [get_cells *] {
  set ref  [get_property $cell ref_name]
  set size [get_property $cell area]
  if {[get_property $cell is_macro] || $size eq ""} {
    dict incr counts blocks
    continue
  }
  dict incr counts cells
  set area [expr {$area + $size}]
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
  if {[string match DFF* $ref]} { dict incr counts registers }
  if {[string match ICG* $ref]} { dict incr counts clock_gates }
  if {[string match TIE* $ref]} { dict incr counts ties }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers]}]
dict set counts cell_area_um2 [format %.1f $area]

set summary [open $reports/1_synth_counts.txt w]
dict for {name value} $counts { puts $summary [format "%-14s %s" $name $value] }
close $summary

write_netlist $out_dir/1_synth.v
